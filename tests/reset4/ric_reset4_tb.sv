// Four-state reset check of ric in Icarus: no control output unknown after reset
`timescale 1ns/1ps

module ric_reset4_tb;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [2:0] in_ant = '0;
  logic in_clip = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [2:0] out_ant;
  logic out_clip;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [9:0] scan_out;
  int failures = 0;
  int checked = 0;
  bit skip_core_reset;

  always #0.5086 clk = ~clk;
  always #1.25 hclk = ~hclk;

  ric dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_i(in_i), .in_q(in_q), .in_ant(in_ant), .in_clip(in_clip),
    .out_valid(out_valid), .out_i(out_i), .out_q(out_q), .out_ant(out_ant), .out_clip(out_clip),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hready(hready),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(10'b0), .scan_out(scan_out)
  );

  // Checks after both resets have acted
  task automatic check_core;
    checked++;
    if ((^{out_valid, out_i, out_q, out_ant, out_clip}) === 1'bx) begin
      failures++;
      if (failures < 5)
        $display("unknown core output at %0t: valid %b ant %b clip %b i %h q %h",
                 $time, out_valid, out_ant, out_clip, out_i, out_q);
    end
  endtask

  task automatic check_fabric;
    checked++;
    if ((^{hreadyout, hresp}) === 1'bx) begin
      failures++;
      if (failures < 5)
        $display("unknown AHB output at %0t: hreadyout %b hresp %b", $time, hreadyout, hresp);
    end
  endtask

  initial begin
    // A run without the core reset must fail, which shows that the check sees unknowns
    skip_core_reset = $test$plusargs("skip_core_reset");
    if (skip_core_reset)
      rst_n = 1'b1;

    // Minimum lengths: rst_n 64 clk and 8 hclk cycles, hresetn 8 hclk and 8 clk cycles
    repeat (10) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (64) @(posedge clk);
    rst_n <= 1'b1;

    // Samples on every antenna, engine disabled
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      in_valid <= cycle % 5 != 4;
      in_ant <= 3'(cycle);
      in_i <= 16'(cycle * 37);
      in_q <= 16'(-cycle * 11);
      in_clip <= cycle % 7 == 0;
      if (cycle >= 8)
        check_core;
    end
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge hclk);
      check_fabric;
    end

    // One register read through the crossing
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= 16'h0000;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    for (int wait_cycle = 0; wait_cycle < 100; wait_cycle++) begin
      @(negedge hclk);
      check_fabric;
      if (hreadyout === 1'b1)
        break;
    end
    if ((^hrdata) === 1'bx || hresp !== 1'b0) begin
      failures++;
      $display("register read after reset: hresp %b hrdata %h", hresp, hrdata);
    end

    if (failures == 0 && checked > 0)
      $display("RESET4 PASS: %0d checks", checked);
    else
      $display("RESET4 FAIL: %0d of %0d checks", failures, checked);
    $finish;
  end

  initial begin
    #20000;
    $display("RESET4 FAIL: watchdog");
    $finish;
  end
endmodule
