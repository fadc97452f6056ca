// AHB-Lite master and protocol checker for the testbench

module ric_tb_ahb
  import ric_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int WAIT_LIMIT = 200;
  // Store and history accesses wait at most eight core cycles for each of
  // their two macro slots, about 15 hclk cycles in all; the limit leaves
  // room for the crossings.
  localparam int MEMORY_WAIT_LIMIT = 32;

  int failures = 0;
  longint hclk_count = 0;

  // Request queue and outcomes
  ahb_request_t queue_request[$];
  int           queue_id[$];
  int           next_id = 0;
  ahb_outcome_t outcome[int];
  longint       accept_cycle_of[int];
  realtime      accept_time_of[int];

  // Bus state
  logic         address_busy = 1'b0;
  ahb_request_t address_request;
  int           address_id = -1;
  logic         data_busy = 1'b0;
  ahb_request_t data_request;
  int           data_id = -1;
  logic         other_owner = 1'b0;
  int           other_left = 0;
  logic         other_ready = 1'b1;

  // Bus values at the last rising edge
  logic        sampled_hresetn = 1'b0;
  logic        sampled_ready = 1'b1;
  logic        sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic        sampled_hsel = 1'b0;
  logic [1:0]  sampled_htrans = TRANS_IDLE;
  logic [15:0] sampled_haddr = '0;

  assign hready = other_owner ? other_ready : hreadyout;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL ahb at %0.3f ns (hclk %0d): %s", $realtime, hclk_count, message);
  endfunction

  always @(posedge hclk) begin
    hclk_count <= hclk_count + 1;
    sampled_hresetn <= hresetn;
    sampled_ready <= hready;
    sampled_resp <= hresp;
    sampled_rdata <= hrdata;
    sampled_hsel <= hsel;
    sampled_htrans <= htrans;
    sampled_haddr <= haddr;
  end

  // Queue a request and return its number
  task automatic issue(input ahb_request_t request, output int id);
    id = next_id;
    next_id++;
    queue_request.push_back(request);
    queue_id.push_back(id);
  endtask

  task automatic await(input int id, output ahb_outcome_t result);
    while (!outcome.exists(id))
      @(negedge hclk);
    result = outcome[id];
  endtask

  function automatic logic done(int id);
    return outcome.exists(id);
  endfunction

  function automatic logic accepted(int id);
    return outcome.exists(id) || (data_busy && data_id == id);
  endfunction

  function automatic logic idle();
    return queue_request.size() == 0 && !address_busy && !data_busy;
  endfunction

  function automatic ahb_request_t transfer_request(logic write, logic [15:0] address,
                                                    logic [31:0] wdata, logic [2:0] size);
    ahb_request_t request;
    request.select = 1'b1;
    request.trans = TRANS_NONSEQ;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.other_wait = 0;
    request.start_cycle = 0;
    return request;
  endfunction

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output ahb_outcome_t result);
    int id;
    issue(transfer_request(write, address, wdata, size), id);
    await(id, result);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] wdata,
                       output ahb_result_e result);
    ahb_outcome_t outcome_of_write;
    transfer(1'b1, address, wdata, SIZE_WORD, outcome_of_write);
    result = outcome_of_write.result;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] rdata,
                      output ahb_result_e result);
    ahb_outcome_t outcome_of_read;
    transfer(1'b0, address, 32'h0, SIZE_WORD, outcome_of_read);
    rdata = outcome_of_read.rdata;
    result = outcome_of_read.result;
  endtask

  task automatic idle_cycles(input int count, input logic selected);
    ahb_request_t request;
    int id;
    for (int i = 0; i < count; i++) begin
      request.select = selected;
      request.trans = TRANS_IDLE;
      request.write = 1'($urandom);
      request.address = 16'($urandom);
      request.size = SIZE_WORD;
      request.wdata = $urandom;
      request.other_wait = 0;
      request.start_cycle = 0;
      issue(request, id);
    end
  endtask

  task automatic wait_idle();
    while (!idle())
      @(negedge hclk);
  endtask

  function automatic void complete(int id, ahb_result_e result, logic [31:0] rdata);
    ahb_outcome_t entry;
    if (id < 0)
      return;
    entry.result = result;
    entry.rdata = rdata;
    entry.accept_cycle = accept_cycle_of.exists(id) ? accept_cycle_of[id] : hclk_count;
    entry.accept_time = accept_time_of.exists(id) ? accept_time_of[id] : $realtime;
    entry.end_cycle = hclk_count;
    entry.end_time = $realtime;
    outcome[id] = entry;
  endfunction

  // Master: one step per falling edge, acting on the values of the last rising edge
  always @(negedge hclk) begin
    if (!sampled_hresetn) begin
      if (data_busy)
        complete(data_id, RESULT_RESET, 32'h0);
      if (address_busy)
        complete(address_id, RESULT_RESET, 32'h0);
      data_busy = 1'b0;
      address_busy = 1'b0;
      other_owner = 1'b0;
    end else if (sampled_ready) begin
      if (data_busy)
        complete(data_id, sampled_resp ? RESULT_ERROR : RESULT_OKAY, sampled_rdata);
      data_busy = 1'b0;
      other_owner = 1'b0;
      if (address_busy) begin
        data_busy = 1'b1;
        data_request = address_request;
        data_id = address_id;
        if (address_id >= 0) begin
          accept_cycle_of[address_id] = hclk_count;
          accept_time_of[address_id] = $realtime;
        end
        if (!address_request.select && address_request.trans[1]) begin
          other_owner = 1'b1;
          other_left = address_request.other_wait;
        end
      end
      address_busy = 1'b0;
      hwdata = (data_busy && data_request.write) ? data_request.wdata : $urandom;
    end else if (other_owner && other_left > 0) begin
      other_left--;
    end
    if (!data_busy)
      hwdata = $urandom;

    if (!address_busy) begin
      if (queue_request.size() > 0 && queue_request[0].start_cycle <= hclk_count) begin
        address_request = queue_request.pop_front();
        address_id = queue_id.pop_front();
        address_busy = 1'b1;
      end else begin
        address_request.select = 1'($urandom);
        address_request.trans = TRANS_IDLE;
        address_request.write = 1'($urandom);
        address_request.address = 16'($urandom);
        address_request.size = 3'($urandom);
        address_request.wdata = 32'h0;
        address_request.other_wait = 0;
        address_request.start_cycle = 0;
        address_id = -1;
      end
      hsel = address_request.select;
      haddr = address_request.address;
      htrans = address_request.trans;
      hwrite = address_request.write;
      hsize = address_request.size;
    end
    other_ready = !(other_owner && other_left > 0);
  end

  // Protocol checker on the slave outputs
  logic reset_seen = 1'b0;
  logic slave_active = 1'b0;
  logic error_first = 1'b0;
  int   wait_count = 0;
  logic memory_access = 1'b0;

  always @(negedge hclk) begin
    if (!sampled_hresetn) begin
      reset_seen = 1'b1;
      slave_active = 1'b0;
      error_first = 1'b0;
      wait_count = 0;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b after an edge with hresetn low",
                       hreadyout, hresp));
    end else if (reset_seen) begin
      if (sampled_ready) begin
        slave_active = sampled_hsel && sampled_htrans[1];
        memory_access = sampled_haddr[15] || sampled_haddr[15:10] == 6'b001000;
        wait_count = 0;
        if (error_first)
          fail("ERROR response ended after its first cycle");
        error_first = 1'b0;
      end
      if (!slave_active) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase",
                         hreadyout, hresp));
      end else begin
        if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
          fail($sformatf("second ERROR cycle shows hreadyout %b hresp %b", hreadyout, hresp));
        if (!error_first && hresp === 1'b1 && hreadyout === 1'b1)
          fail("ERROR response without its first cycle");
        error_first = (hresp === 1'b1 && hreadyout === 1'b0);
        wait_count++;
        if (memory_access && wait_count == MEMORY_WAIT_LIMIT + 1)
          fail($sformatf("access to %04h still waiting after %0d hclk cycles", sampled_haddr,
                         MEMORY_WAIT_LIMIT));
        if (wait_count > WAIT_LIMIT)
          fail($sformatf("transfer still waiting after %0d hclk cycles", WAIT_LIMIT));
      end
    end
  end

endmodule
