// Clock gate, synchronizer and SRAM wrappers on their simulation models
module cells_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic other_clk = 1'b0;

  always #0.5086 clk = !clk;
  always #1.25 other_clk = !other_clk;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures < 20)
      $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // Clock gate: a flop on the gated clock must take the data of exactly the
  // edges whose enable was set before them
  logic       gate_enable = 1'b0;
  logic       gate_scan = 1'b0;
  logic       gclk;
  logic [7:0] gate_data = '0;
  logic [7:0] gated_copy = '0;
  logic [7:0] expected_copy = '0;
  int         gated_edges = 0;
  int         expected_edges = 0;

  ric_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(gate_scan),
    .gclk(gclk)
  );

  always @(posedge gclk) begin
    gated_copy <= gate_data;
    gated_edges++;
  end

  always @(posedge clk) begin
    if (gate_enable || gate_scan) begin
      expected_copy <= gate_data;
      expected_edges++;
    end
    gate_data <= $urandom;
    gate_enable <= $urandom_range(2, 0) == 0;
    gate_scan <= $urandom_range(9, 0) == 0;
  end

  always @(negedge clk) begin
    if (gclk)
      fail("gated clock high while clk is low");
    if (gated_copy != expected_copy || gated_edges != expected_edges)
      fail($sformatf("gated flop holds %02h after %0d edges, expected %02h after %0d",
                     gated_copy, gated_edges, expected_copy, expected_edges));
  end

  // Synchronizers from an unrelated clock, with both reset values
  logic sync_rst = 1'b1;
  logic sync_d = 1'b0;
  logic sync_q0;
  logic sync_q1;
  logic [1:0] sync_delay = '0;
  logic [1:0] sync_rst_before = '1;

  ric_synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_sync_0 (
    .clk(clk),
    .rst(sync_rst),
    .d(sync_d),
    .q(sync_q0)
  );

  ric_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_sync_1 (
    .clk(clk),
    .rst(sync_rst),
    .d(sync_d),
    .q(sync_q1)
  );

  always @(posedge other_clk)
    sync_d <= $urandom;

  always @(posedge clk) begin
    sync_delay <= {sync_delay[0], sync_d};
    sync_rst_before <= {sync_rst_before[0], sync_rst};
  end

  always @(negedge clk) begin
    if (sync_rst_before != 0 && (sync_q0 !== 1'b0 || sync_q1 !== 1'b1))
      fail("synchronizer output differs from its reset value");
    if (sync_rst_before == 0 && (sync_q0 !== sync_delay[1] || sync_q1 !== sync_delay[1]))
      fail("synchronizer output is not its input two edges late");
  end

  // SRAM wrappers against a reference array each
  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [7:0]   ram_addr = '0;
  logic [127:0] ram_wdata = '0;
  logic [127:0] rdata_128;
  logic [63:0]  rdata_64;
  logic [31:0]  rdata_32;
  logic [127:0] reference [256];
  logic [127:0] expected_rdata = '0;
  logic         expected_known = 1'b0;
  int           reads = 0;

  ric_sram_256x128 u_ram_128 (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(rdata_128)
  );

  ric_sram_256x64 u_ram_64 (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata[63:0]),
    .rdata(rdata_64)
  );

  ric_sram_256x32 u_ram_32 (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata[31:0]),
    .rdata(rdata_32)
  );

  // The first pass writes every word with ones, so that a write that ORs
  // into the word instead of replacing it shows in the later reads.
  int ram_cycle = 0;

  always @(posedge clk) begin
    if (ram_ce) begin
      expected_rdata <= reference[ram_addr];
      expected_known <= 1'b1;
      if (ram_we)
        reference[ram_addr] <= ram_wdata;
    end
    ram_cycle++;
    if (ram_cycle <= 256) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_addr <= 8'(ram_cycle - 1);
      ram_wdata <= '1;
    end else begin
      ram_ce <= $urandom_range(1, 0);
      ram_we <= $urandom_range(3, 0) == 0;
      ram_addr <= $urandom_range(15, 0);
      ram_wdata <= {$urandom, $urandom, $urandom, $urandom} & {4{32'h0F0F_00FF}};
    end
  end

  always @(negedge clk) begin
    if (expected_known) begin
      reads++;
      if (rdata_128 !== expected_rdata || rdata_64 !== expected_rdata[63:0] || rdata_32 !== expected_rdata[31:0])
        fail($sformatf("SRAM reads %h, expected %h", rdata_32, expected_rdata[31:0]));
    end
  end

  initial begin
    #1ms;
    fail("watchdog");
    $finish;
  end

  initial begin
    repeat (5) @(negedge clk);
    sync_rst = 1'b0;
    repeat (3000) @(negedge clk);
    sync_rst = 1'b1;
    repeat (5) @(negedge clk);
    sync_rst = 1'b0;
    repeat (1000) @(negedge clk);
    $display("%0d gated edges, %0d SRAM reads", gated_edges, reads);
    if (gated_edges < 1000 || reads < 1000)
      fail("too few checks");
    if (failures == 0)
      $display("CELLS PASS");
    else
      $display("CELLS FAIL: %0d failures", failures);
    $finish;
  end

endmodule
