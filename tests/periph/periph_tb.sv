// Bridge and register file with memory stubs, on both clocks
module periph_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 4;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n_sync;
  logic rst;

  initial begin
    #0.3;
    forever #0.5086 clk = !clk;
  end

  always #1.25 hclk = !hclk;

  ric_synchronizer u_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // AHB signals
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = WORD;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Handshake
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        core_in_reset;

  // Register fields
  logic        enable;
  logic [3:0]  mu_shift;
  logic [3:0]  capture_shift;
  logic [10:0] lag_start;
  logic [5:0]  sweep_periods;
  logic [19:0] detect_threshold;
  logic [5:0]  detect_hits;
  logic [3:0]  move_hits;
  logic        force_go;
  logic [2:0]  force_candidate;
  logic [10:0] force_lag;
  logic [2:0]  rb_antenna;
  logic [2:0]  rb_tap;

  // Status, driven by the bench
  logic        ref_valid = 1'b0;
  logic        copy_busy = 1'b0;
  logic        switch_pending = 1'b0;
  logic        request_held = 1'b0;
  logic        running = 1'b0;
  logic        active_half = 1'b0;
  logic [2:0]  active_candidate = '0;
  logic [10:0] active_lag = '0;
  logic        detected = 1'b0;
  logic [2:0]  detection_candidate = '0;
  logic [10:0] detection_lag = '0;
  logic [5:0]  sweeps = '0;
  logic [15:0] copies = '0;
  logic [15:0] switches = '0;
  logic        target_valid = 1'b0;
  logic [2:0]  target_candidate = '0;
  logic [10:0] target_lag = '0;
  logic        order_error = 1'b0;
  logic [25:0] rb_weight_i = '0;
  logic [25:0] rb_weight_q = '0;

  // Memory ports
  logic        hist_req;
  logic        hist_write;
  logic [7:0]  hist_addr;
  logic [31:0] hist_wdata;
  logic        hist_done;
  logic [31:0] hist_rdata;
  logic        store_req;
  logic        store_write;
  logic [13:0] store_addr;
  logic [31:0] store_wdata;
  logic        store_done;
  logic [31:0] store_rdata;

  ric_ahb_bridge u_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .rsp_error(rsp_error),
    .rsp_rdata(rsp_rdata),
    .core_in_reset(core_in_reset)
  );

  ric_registers #(
    .TAPS(TAPS)
  ) u_registers (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .rsp_error(rsp_error),
    .rsp_rdata(rsp_rdata),
    .core_in_reset(core_in_reset),
    .enable(enable),
    .mu_shift(mu_shift),
    .capture_shift(capture_shift),
    .lag_start(lag_start),
    .sweep_periods(sweep_periods),
    .detect_threshold(detect_threshold),
    .detect_hits(detect_hits),
    .move_hits(move_hits),
    .force_go(force_go),
    .force_candidate(force_candidate),
    .force_lag(force_lag),
    .rb_antenna(rb_antenna),
    .rb_tap(rb_tap),
    .ref_valid(ref_valid),
    .copy_busy(copy_busy),
    .switch_pending(switch_pending),
    .request_held(request_held),
    .running(running),
    .active_half(active_half),
    .active_candidate(active_candidate),
    .active_lag(active_lag),
    .detected(detected),
    .detection_candidate(detection_candidate),
    .detection_lag(detection_lag),
    .sweeps(sweeps),
    .copies(copies),
    .switches(switches),
    .target_valid(target_valid),
    .target_candidate(target_candidate),
    .target_lag(target_lag),
    .order_error(order_error),
    .rb_weight_i(rb_weight_i),
    .rb_weight_q(rb_weight_q),
    .hist_req(hist_req),
    .hist_write(hist_write),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_done(hist_done),
    .hist_rdata(hist_rdata),
    .store_req(store_req),
    .store_write(store_write),
    .store_addr(store_addr),
    .store_wdata(store_wdata),
    .store_done(store_done),
    .store_rdata(store_rdata)
  );

  // Failure count
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // Memory stubs, each with a random service delay
  int          memory_delay_max = 12;
  logic [31:0] store_memory [16384];
  int          store_writes [16384];
  logic        store_busy = 1'b0;
  int          store_wait = 0;
  logic        store_pending_write = 1'b0;
  logic [13:0] store_pending_addr = '0;
  logic [31:0] store_pending_wdata = '0;
  int          store_accesses = 0;
  logic [13:0] store_last_addr = '0;

  logic        history_busy = 1'b0;
  int          history_wait = 0;
  logic        history_ce = 1'b0;
  logic        history_we = 1'b0;
  logic [7:0]  history_ram_addr = '0;
  logic [31:0] history_ram_wdata = '0;
  logic        history_read = 1'b0;
  int          history_accesses = 0;

  // History stub on the macro wrapper
  ric_sram_256x32 u_history (
    .clk(clk),
    .ce(history_ce),
    .we(history_we),
    .addr(history_ram_addr),
    .wdata(history_ram_wdata),
    .rdata(hist_rdata)
  );

  always @(posedge clk) begin
    history_ce <= 1'b0;
    hist_done <= 1'b0;
    if (rst) begin
      history_busy = 1'b0;
      history_read <= 1'b0;
    end else begin
      history_read <= history_ce;
      hist_done <= history_read;
      if (hist_req) begin
        if (history_busy || store_busy)
          fail("history request while a memory request is outstanding");
        history_busy = 1'b1;
        history_wait = $urandom_range(memory_delay_max, 0);
        history_ram_addr <= hist_addr;
        history_ram_wdata <= hist_wdata;
        history_we <= hist_write;
        history_accesses++;
      end else if (history_busy && history_wait > 0) begin
        history_wait--;
      end else if (history_busy && !history_ce && !history_read) begin
        history_ce <= 1'b1;
      end
      if (history_read)
        history_busy = 1'b0;
    end
  end

  // Store stub, one 32-bit part per address, counting every write
  initial begin
    for (int i = 0; i < 16384; i++) begin
      store_memory[i] = '0;
      store_writes[i] = 0;
    end
  end

  always @(posedge clk) begin
    store_done <= 1'b0;
    if (rst) begin
      store_busy = 1'b0;
    end else if (store_req) begin
      if (store_busy || history_busy)
        fail("store request while a memory request is outstanding");
      if (store_write && store_addr[13])
        fail("write to a reference half reached the store");
      store_busy = 1'b1;
      store_wait = $urandom_range(memory_delay_max, 0);
      store_pending_write = store_write;
      store_pending_addr = store_addr;
      store_pending_wdata = store_wdata;
      store_last_addr = store_addr;
      store_accesses++;
    end else if (store_busy && store_wait > 0) begin
      store_wait--;
    end else if (store_busy) begin
      if (store_pending_write) begin
        store_memory[store_pending_addr] = store_pending_wdata;
        store_writes[store_pending_addr]++;
      end
      store_rdata <= store_memory[store_pending_addr];
      store_done <= 1'b1;
      store_busy = 1'b0;
    end
  end

  // Handshake rules, checked on every edge of the side that reads them
  logic        req_before = 1'b0;
  logic        req_write_before;
  logic [15:0] req_addr_before;
  logic [31:0] req_wdata_before;
  logic        ack_before = 1'b0;
  logic        rsp_error_before;
  logic [31:0] rsp_rdata_before;
  logic        hist_req_before = 1'b0;
  logic        store_req_before = 1'b0;

  always @(posedge clk) begin
    if (req && req_before && {req_write, req_addr, req_wdata} != {req_write_before, req_addr_before, req_wdata_before})
      fail("request payload changed while req was high");
    if (ack && ack_before && {rsp_error, rsp_rdata} != {rsp_error_before, rsp_rdata_before})
      fail("response changed while ack was high");
    if ((hist_req && hist_req_before) || (store_req && store_req_before))
      fail("memory request longer than one cycle");
    req_before <= req;
    req_write_before <= req_write;
    req_addr_before <= req_addr;
    req_wdata_before <= req_wdata;
    ack_before <= ack;
    rsp_error_before <= rsp_error;
    rsp_rdata_before <= rsp_rdata;
    hist_req_before <= hist_req;
    store_req_before <= store_req;
  end

  // The bridge holds its outputs idle from the first edge of hresetn
  logic hresetn_before = 1'b1;

  always @(posedge hclk) begin
    if (!hresetn && !hresetn_before && (!hreadyout || hresp || req))
      fail("bridge not idle during hresetn");
    hresetn_before <= hresetn;
  end

  // FORCE pulses
  int force_pulses = 0;
  logic [2:0] force_candidate_seen;
  logic [10:0] force_lag_seen;

  always @(posedge clk) begin
    if (force_go) begin
      force_pulses++;
      force_candidate_seen = force_candidate;
      force_lag_seen = force_lag;
    end
  end

  // AHB master, pipelined, one transfer on the bus at a time per phase
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct packed {
    transfer_t   transfer;
    logic        error;
    logic        interrupted;
    logic [31:0] rdata;
    int          waits;
  } result_t;

  transfer_t request_queue [$];
  result_t   result_queue [$];
  int        hreset_cycles = 0;
  logic      address_valid = 1'b0;
  transfer_t address_transfer;
  logic      data_valid = 1'b0;
  transfer_t data_transfer;
  int        data_waits = 0;
  logic      error_first = 1'b0;
  int        hclk_count = 0;

  task automatic complete(input logic error, input logic interrupted, input logic [31:0] rdata);
    result_t result;
    result.transfer = data_transfer;
    result.error = error;
    result.interrupted = interrupted;
    result.rdata = rdata;
    result.waits = data_waits;
    result_queue.push_back(result);
    data_valid = 1'b0;
  endtask

  always @(posedge hclk) begin
    logic reset_next;
    hclk_count++;
    if (hresetn) begin
      if (data_valid && hreadyout) begin
        if (hresp && !error_first)
          fail("ERROR response without its first cycle");
        if (!hresp && error_first)
          fail("first ERROR cycle not followed by the second");
        complete(hresp, 1'b0, hrdata);
      end else if (data_valid) begin
        if (error_first)
          fail("first ERROR cycle followed by a wait state");
        data_waits++;
      end
      error_first = data_valid && !hreadyout && hresp;
      if (hreadyout && address_valid) begin
        data_valid = 1'b1;
        data_transfer = address_transfer;
        data_waits = 0;
        address_valid = 1'b0;
        hwdata <= address_transfer.wdata;
      end
    end else begin
      if (data_valid)
        complete(1'b0, 1'b1, '0);
      error_first = 1'b0;
    end

    reset_next = hreset_cycles == 0;
    if (hreset_cycles > 0)
      hreset_cycles--;
    hresetn <= reset_next;

    // An address phase presented in reset is not taken and stays on the bus
    if (!address_valid && request_queue.size() > 0 && reset_next) begin
      address_transfer = request_queue.pop_front();
      address_valid = 1'b1;
    end
    hsel <= address_valid && address_transfer.select;
    htrans <= address_valid ? address_transfer.trans : IDLE;
    hwrite <= address_transfer.write;
    hsize <= address_transfer.size;
    haddr <= address_transfer.addr;
  end

  // Transfer tasks
  function automatic transfer_t make(input logic write, input logic [15:0] addr,
                                     input logic [31:0] wdata, input logic [2:0] size = WORD,
                                     input logic [1:0] trans = NONSEQ, input logic select = 1'b1);
    transfer_t transfer;
    transfer.select = select;
    transfer.trans = trans;
    transfer.write = write;
    transfer.size = size;
    transfer.addr = addr;
    transfer.wdata = wdata;
    return transfer;
  endfunction

  task automatic wait_results(input int count);
    int timeout = 0;
    while (result_queue.size() < count) begin
      @(negedge hclk);
      timeout++;
      if (timeout > 2000) begin
        fail("transfer never completed");
        $finish;
      end
    end
  endtask

  task automatic access(input transfer_t transfer, output result_t result);
    request_queue.push_back(transfer);
    wait_results(1);
    result = result_queue.pop_front();
  endtask

  task automatic write_word(input logic [15:0] addr, input logic [31:0] data);
    result_t result;
    access(make(1'b1, addr, data), result);
    if (result.error || result.interrupted)
      fail($sformatf("write of %04h ended with ERROR", addr));
  endtask

  task automatic read_word(input logic [15:0] addr, output logic [31:0] data);
    result_t result;
    access(make(1'b0, addr, '0), result);
    if (result.error || result.interrupted)
      fail($sformatf("read of %04h ended with ERROR", addr));
    data = result.rdata;
  endtask

  task automatic expect_word(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_word(addr, data);
    if (data !== expected)
      fail($sformatf("read of %04h gave %08h, expected %08h", addr, data, expected));
  endtask

  task automatic expect_error(input transfer_t transfer);
    result_t result;
    int previous = store_accesses + history_accesses;
    access(transfer, result);
    if (!result.error)
      fail($sformatf("access to %04h (size %0d, write %0d) did not end with ERROR",
                     transfer.addr, transfer.size, transfer.write));
    if (store_accesses + history_accesses != previous)
      fail($sformatf("refused access to %04h reached a memory", transfer.addr));
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STEP = 16'h0008;
  localparam logic [15:0] SWEEP = 16'h000C;
  localparam logic [15:0] DETECT = 16'h0010;
  localparam logic [15:0] FORCE = 16'h0014;
  localparam logic [15:0] STATUS = 16'h0018;
  localparam logic [15:0] ERRORS = 16'h001C;
  localparam logic [15:0] DETECTION = 16'h0020;
  localparam logic [15:0] HANDOFFS = 16'h0024;
  localparam logic [15:0] TARGET = 16'h0028;
  localparam logic [15:0] WEIGHT_SELECT = 16'h002C;
  localparam logic [15:0] WEIGHT_I = 16'h0030;
  localparam logic [15:0] WEIGHT_Q = 16'h0034;

  function automatic logic [13:0] store_index(input logic [15:0] addr);
    if (addr[15])
      return {1'b0, addr[14:12], addr[11:3], addr[2]};
    return {1'b1, 2'b00, addr[12], addr[11:3], addr[2]};
  endfunction

  task automatic check_reset_values();
    expect_word(ID, 32'h5249_4300 | TAPS);
    expect_word(CTRL, 32'h0);
    expect_word(STEP, 32'h0000_0302);
    expect_word(SWEEP, 32'h0);
    expect_word(DETECT, 32'h0C34_0000);
    expect_word(FORCE, 32'h0);
    expect_word(ERRORS, 32'h0);
    expect_word(WEIGHT_SELECT, 32'h0);
    if (enable || mu_shift != 2 || capture_shift != 3 || lag_start != 0 || sweep_periods != 0
        || detect_threshold != 20'h40000 || detect_hits != 3 || move_hits != 3
        || force_candidate != 0 || force_lag != 0 || rb_antenna != 0 || rb_tap != 0)
      fail("register fields differ from their reset values");
  endtask

  // Tests
  task automatic test_registers();
    logic [31:0] value;
    int pulses;

    for (int round = 0; round < 4; round++) begin
      value = $urandom;
      write_word(CTRL, value);
      expect_word(CTRL, {31'd0, value[0]});
      if (enable !== value[0])
        fail("CTRL.ENABLE output differs");
      value = $urandom;
      write_word(STEP, value);
      expect_word(STEP, value & 32'h0000_0F0F);
      if (mu_shift !== value[3:0] || capture_shift !== value[11:8])
        fail("STEP outputs differ");
      value = $urandom;
      write_word(SWEEP, value);
      expect_word(SWEEP, value & 32'h003F_07FF);
      if (lag_start !== value[10:0] || sweep_periods !== value[21:16])
        fail("SWEEP outputs differ");
      value = $urandom;
      write_word(DETECT, value);
      expect_word(DETECT, value & 32'h3FFF_FFFF);
      if (detect_threshold !== value[19:0] || detect_hits !== value[25:20] || move_hits !== value[29:26])
        fail("DETECT outputs differ");
      value = $urandom;
      write_word(WEIGHT_SELECT, value);
      expect_word(WEIGHT_SELECT, value & 32'h0000_0077);
      if (rb_antenna !== value[2:0] || rb_tap !== value[6:4])
        fail("WEIGHT_SELECT outputs differ");
    end

    // FORCE pulses only with GO, and shows the new fields with the pulse
    pulses = force_pulses;
    value = 32'h0123_0005;
    write_word(FORCE, value);
    expect_word(FORCE, value & 32'h07FF_0007);
    if (force_pulses != pulses)
      fail("FORCE without GO pulsed force_go");
    value = 32'h8456_0006;
    write_word(FORCE, value);
    expect_word(FORCE, value & 32'h07FF_0007);
    if (force_pulses != pulses + 1)
      fail("FORCE with GO did not pulse force_go once");
    if (force_candidate_seen !== 3'd6 || force_lag_seen !== 11'h456)
      fail("force_go came without the new candidate and lag");

    // Read-only registers ignore writes
    write_word(ID, 32'hFFFF_FFFF);
    expect_word(ID, 32'h5249_4300 | TAPS);
    write_word(STATUS, 32'hFFFF_FFFF);
    write_word(DETECTION, 32'hFFFF_FFFF);
    write_word(HANDOFFS, 32'hFFFF_FFFF);
    write_word(TARGET, 32'hFFFF_FFFF);
    write_word(WEIGHT_I, 32'hFFFF_FFFF);
    write_word(WEIGHT_Q, 32'hFFFF_FFFF);
  endtask

  task automatic test_status();
    logic [31:0] pattern;
    for (int round = 0; round < 6; round++) begin
      pattern = $urandom;
      @(negedge clk);
      {ref_valid, copy_busy, switch_pending, request_held, running, active_half} = pattern[5:0];
      active_candidate = pattern[10:8];
      active_lag = pattern[26:16];
      pattern = $urandom;
      detected = pattern[31];
      detection_candidate = pattern[30:28];
      detection_lag = pattern[26:16];
      sweeps = pattern[5:0];
      copies = $urandom;
      switches = $urandom;
      pattern = $urandom;
      target_valid = pattern[31];
      target_candidate = pattern[30:28];
      target_lag = pattern[26:16];
      rb_weight_i = $urandom;
      rb_weight_q = $urandom;
      expect_word(STATUS, {5'd0, active_lag, 5'd0, active_candidate, 2'd0, active_half, running,
                           request_held, switch_pending, copy_busy, ref_valid});
      expect_word(DETECTION, {detected, detection_candidate, 1'b0, detection_lag, 10'd0, sweeps});
      expect_word(HANDOFFS, {switches, copies});
      expect_word(TARGET, {target_valid, target_candidate, 1'b0, target_lag, 16'd0});
      for (int tap = 0; tap < 8; tap++) begin
        write_word(WEIGHT_SELECT, 32'(tap << 4) | 32'(round));
        expect_word(WEIGHT_I, tap < TAPS ? {{6{rb_weight_i[25]}}, rb_weight_i} : 32'd0);
        expect_word(WEIGHT_Q, tap < TAPS ? {{6{rb_weight_q[25]}}, rb_weight_q} : 32'd0);
      end
    end
  endtask

  task automatic test_errors_register();
    expect_word(ERRORS, 0);
    @(negedge clk);
    order_error = 1'b1;
    @(negedge clk);
    order_error = 1'b0;
    expect_word(ERRORS, 1);
    write_word(ERRORS, 32'hFFFF_FFFE);
    expect_word(ERRORS, 1);
    write_word(ERRORS, 32'h0000_0001);
    expect_word(ERRORS, 0);
  endtask

  task automatic test_refused();
    logic [15:0] unmapped [8] = '{16'h0038, 16'h003C, 16'h0040, 16'h1000, 16'h1FFC, 16'h2400, 16'h3FFC, 16'h6000};
    logic [31:0] previous;
    read_word(SWEEP, previous);
    foreach (unmapped[i]) begin
      expect_error(make(1'b0, unmapped[i], '0));
      expect_error(make(1'b1, unmapped[i], 32'hFFFF_FFFF));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != WORD) begin
        expect_error(make(1'b0, SWEEP, '0, 3'(size)));
        expect_error(make(1'b1, SWEEP, 32'h0000_0123, 3'(size)));
        expect_error(make(1'b0, 16'h8000, '0, 3'(size)));
        expect_error(make(1'b1, 16'h2000, '0, 3'(size)));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(make(1'b1, SWEEP + 16'(offset), 32'h0000_0456));
      expect_error(make(1'b0, 16'h2000 + 16'(offset), '0));
      expect_error(make(1'b0, 16'h9000 + 16'(offset), '0));
    end
    expect_error(make(1'b1, 16'h4000, 32'h1234_5678));
    expect_error(make(1'b1, 16'h5FFC, 32'h1234_5678));
    expect_word(SWEEP, previous);
  endtask

  task automatic test_idle_transfers();
    result_t result;
    access(make(1'b0, SWEEP, '0, WORD, IDLE), result);
    if (result.error || result.waits != 0)
      fail("IDLE transfer did not end OKAY without a wait state");
    access(make(1'b1, SWEEP, 32'hFFFF_FFFF, WORD, BUSY), result);
    if (result.error || result.waits != 0)
      fail("BUSY transfer did not end OKAY without a wait state");
    access(make(1'b1, SWEEP, 32'hFFFF_FFFF, WORD, NONSEQ, 1'b0), result);
    if (result.error || result.waits != 0)
      fail("transfer to another slave was answered");
    if (sweep_periods == 6'h3F)
      fail("IDLE, BUSY or unselected transfer wrote a register");
  endtask

  task automatic test_memories();
    logic [31:0] history [256];
    logic [15:0] addr;
    logic [31:0] value;
    int accesses;

    for (int entry = 0; entry < 256; entry += 17) begin
      history[entry] = $urandom;
      write_word(16'h2000 + 16'(entry * 4), history[entry]);
    end
    for (int entry = 0; entry < 256; entry += 17)
      expect_word(16'h2000 + 16'(entry * 4), history[entry]);

    // Store and reference halves, with the address layout checked at the port
    for (int round = 0; round < 24; round++) begin
      addr = 16'h8000 | 16'($urandom_range(16'h7FFF, 0) & 16'h7FFC);
      value = $urandom;
      accesses = store_accesses;
      write_word(addr, value);
      if (store_accesses != accesses + 1 || store_last_addr != store_index(addr))
        fail($sformatf("store write to %04h reached store address %04h", addr, store_last_addr));
      expect_word(addr, value);
      if (store_last_addr != store_index(addr))
        fail($sformatf("store read of %04h reached store address %04h", addr, store_last_addr));
    end
    for (int round = 0; round < 8; round++) begin
      addr = 16'h4000 | 16'($urandom_range(16'h1FFF, 0) & 16'h1FFC);
      store_memory[store_index(addr)] = $urandom;
      expect_word(addr, store_memory[store_index(addr)]);
      if (store_last_addr != store_index(addr))
        fail($sformatf("reference read of %04h reached store address %04h", addr, store_last_addr));
    end
  endtask

  task automatic test_pipelined();
    logic [31:0] values [6];
    result_t result;
    for (int i = 0; i < 6; i++)
      values[i] = $urandom;
    request_queue.push_back(make(1'b1, SWEEP, values[0]));
    request_queue.push_back(make(1'b1, 16'h2010, values[1]));
    request_queue.push_back(make(1'b0, SWEEP, '0));
    request_queue.push_back(make(1'b1, 16'h0001, '0));
    request_queue.push_back(make(1'b1, 16'h8120, values[2]));
    request_queue.push_back(make(1'b0, 16'h2010, '0));
    request_queue.push_back(make(1'b0, 16'h8120, '0));
    request_queue.push_back(make(1'b0, STEP, '0, 3'b001));
    request_queue.push_back(make(1'b0, ID, '0));
    wait_results(9);
    for (int i = 0; i < 9; i++) begin
      result = result_queue.pop_front();
      case (i)
        2: if (result.error || result.rdata != (values[0] & 32'h003F_07FF)) fail("pipelined SWEEP read");
        3: if (!result.error) fail("pipelined misaligned write not refused");
        5: if (result.error || result.rdata != values[1]) fail("pipelined history read");
        6: if (result.error || result.rdata != values[2]) fail("pipelined store read");
        7: if (!result.error) fail("pipelined byte read not refused");
        8: if (result.error || result.rdata != (32'h5249_4300 | TAPS)) fail("pipelined ID read");
        default: if (result.error) fail($sformatf("pipelined transfer %0d ended with ERROR", i));
      endcase
    end
  endtask

  // Core reset at every clk cycle of a store write, with the reset at its minimum length
  task automatic test_core_reset_sweep();
    result_t result;
    logic [15:0] addr;
    logic [31:0] value;
    int writes;
    int errors = 0;
    for (int offset = 0; offset < 48; offset++) begin
      addr = 16'h8000 | 16'(offset * 8) | 16'h4;
      value = $urandom;
      writes = store_writes[store_index(addr)];
      request_queue.push_back(make(1'b1, addr, value));
      repeat (offset) @(negedge clk);
      core_reset(64);
      wait_results(1);
      result = result_queue.pop_front();
      repeat (8) @(negedge hclk);
      if (store_writes[store_index(addr)] > writes + 1)
        fail($sformatf("write interrupted by rst_n at offset %0d ran twice", offset));
      if (!result.error && store_writes[store_index(addr)] != writes + 1)
        fail($sformatf("write that ended OKAY at offset %0d never ran", offset));
      if (result.error)
        errors++;
      if (store_writes[store_index(addr)] > writes && store_memory[store_index(addr)] != value)
        fail($sformatf("write interrupted by rst_n at offset %0d stored the wrong word", offset));
      check_reset_values();
      expect_word(addr, store_memory[store_index(addr)]);
    end
    $display("core reset sweep: %0d of 48 writes ended with ERROR", errors);
    if (errors == 0 || errors == 48)
      fail("core reset sweep never or always hit the transfer");
  endtask

  // No access is served while the core is in reset
  task automatic test_core_in_reset();
    int accesses = store_accesses + history_accesses;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    expect_error(make(1'b0, ID, '0));
    expect_error(make(1'b1, 16'h8000, 32'h1));
    expect_error(make(1'b0, 16'h2000, '0));
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge hclk);
    if (store_accesses + history_accesses != accesses)
      fail("access served while the core was in reset");
    expect_word(ID, 32'h5249_4300 | TAPS);
  endtask

  // AHB reset at every hclk cycle of a write, with a register write and
  // read-backs presented in the first cycle after the release
  task automatic test_ahb_reset_sweep(input logic [15:0] target);
    result_t result;
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] marker;
    logic [31:0] old;
    int writes;
    int interrupted = 0;
    for (int offset = 0; offset < 24; offset++) begin
      addr = target[15] ? target | 16'(offset * 8) : target;
      value = $urandom;
      marker = $urandom & 32'h003F_07FF;
      writes = target[15] ? store_writes[store_index(addr)] : 0;
      old = target[15] ? store_memory[store_index(addr)] : 0;
      request_queue.push_back(make(1'b1, addr, value));
      repeat (offset) @(negedge hclk);
      hreset_cycles = 8;
      request_queue.push_back(make(1'b1, SWEEP, marker));
      request_queue.push_back(make(1'b0, SWEEP, '0));
      request_queue.push_back(make(1'b0, addr, '0));
      wait_results(4);
      result = result_queue.pop_front();
      if (result.interrupted)
        interrupted++;
      if (!result.interrupted && result.error)
        fail($sformatf("write at offset %0d ended with ERROR", offset));
      for (int i = 0; i < 3; i++) begin
        result = result_queue.pop_front();
        if (result.error || result.interrupted)
          fail($sformatf("transfer %0d after hresetn at offset %0d failed", i, offset));
        if (i == 1 && result.rdata != marker)
          fail($sformatf("SWEEP reads %08h after hresetn at offset %0d, expected %08h",
                         result.rdata, offset, marker));
        if (i == 2 && target[15] && store_writes[store_index(addr)] > writes + 1)
          fail($sformatf("write interrupted by hresetn at offset %0d ran twice", offset));
        if (i == 2 && target[15] && result.rdata != (store_writes[store_index(addr)] > writes ? value : old))
          fail($sformatf("store entry %04h reads %08h after hresetn at offset %0d", addr, result.rdata, offset));
      end
    end
    $display("hresetn sweep on %04h: %0d of 24 writes interrupted", target, interrupted);
    if (interrupted == 0 || interrupted == 24)
      fail("hresetn sweep never or always hit the transfer");
  endtask

  // The master presents the first queued transfer in the cycle in which
  // hresetn rises, and the bridge must take it there
  task automatic check_transfer_started_at_release();
    int start;
    @(negedge hclk);
    hreset_cycles = 8;
    request_queue.push_back(make(1'b1, WEIGHT_SELECT, 32'h0000_0052));
    start = hclk_count;
    while (!req) begin
      @(negedge hclk);
      if (hclk_count - start > 40) begin
        fail("no request after hresetn");
        break;
      end
    end
    // 8 reset cycles, the address phase in the first cycle after them, then
    // the data phase and the request
    if (hclk_count - start > 8 + 4)
      fail($sformatf("request rose %0d cycles after the reset started", hclk_count - start));
    wait_results(1);
    void'(result_queue.pop_front());
    expect_word(WEIGHT_SELECT, 32'h0000_0052);
  endtask

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog");
    $finish;
  end

  initial begin
    hreset_cycles = 10;
    repeat (80) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge hclk);

    check_reset_values();
    test_registers();
    test_status();
    test_errors_register();
    test_refused();
    test_idle_transfers();
    test_memories();
    test_pipelined();
    test_core_in_reset();
    test_core_reset_sweep();
    memory_delay_max = 30;
    test_ahb_reset_sweep(16'h8004);
    test_ahb_reset_sweep(16'h2000 + 16'd4 * 16'd9);
    test_ahb_reset_sweep(DETECT);
    memory_delay_max = 12;
    check_transfer_started_at_release();

    $display("%0d store and %0d history accesses, %0d hclk cycles", store_accesses, history_accesses, hclk_count);
    if (failures == 0)
      $display("PERIPH PASS");
    else
      $display("PERIPH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
