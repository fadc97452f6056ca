// Directed test of capture, correlator, tracker and store through the block's ports
`timescale 1ns / 1ps

module detect_tb;

  localparam int TAPS = 4;
  localparam int LEAD = (TAPS - 1) / 2;
  localparam int TRUE_CANDIDATE = 3;
  localparam int TRUE_LAG = 1234;
  localparam int FORCED_CANDIDATE = 5;
  localparam int FORCED_LAG = 77;
  localparam int THRESHOLD = 50000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [2:0] in_ant = '0;
  logic in_clip = 1'b0;
  logic out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [2:0] out_ant;
  logic out_clip;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [9:0] scan_out;

  int candidate_i [8][2048];
  int candidate_q [8][2048];
  int errors = 0;
  int cycle = -1000000;
  bit stream_on = 1'b0;
  longint input_power = 0;
  longint output_power = 0;
  int power_samples = 0;
  bit measure = 1'b0;
  int unsigned seed = 32'h1234_5678;

  ric #(
    .TAPS(TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .in_ant(in_ant),
    .in_clip(in_clip),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .out_ant(out_ant),
    .out_clip(out_clip),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.509 clk = !clk;
  always #1.25 hclk = !hclk;

  // Pseudo-random samples in [-127, 127]
  function automatic int next_sample();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % 255) - 127;
  endfunction

  function automatic int wrap(input int value);
    return ((value % 2048) + 2048) % 2048;
  endfunction

  function automatic logic [15:0] packed_sample(input int c, input int i);
    return {8'(candidate_q[c][i]), 8'(candidate_i[c][i])};
  endfunction

  // Stream: every antenna carries the true candidate delayed by TRUE_LAG.
  // Cycle 0 is the second edge after the edge that first samples rst_n high.
  always @(negedge clk) begin
    int step;
    int index;
    cycle <= cycle + 1;
    step = (cycle + 1) >>> 3;
    index = wrap(step - TRUE_LAG);
    in_valid <= stream_on;
    in_ant <= 3'((cycle + 1) & 7);
    in_i <= stream_on ? 16'(candidate_i[TRUE_CANDIDATE][index]) : '0;
    in_q <= stream_on ? 16'(candidate_q[TRUE_CANDIDATE][index]) : '0;
  end

  // Residual power once the engine has a reference
  always @(posedge clk) begin
    if (measure && out_valid) begin
      output_power <= output_power + longint'(signed'(out_i)) ** 2 + longint'(signed'(out_q)) ** 2;
      input_power <= input_power + longint'(signed'(in_i)) ** 2 + longint'(signed'(in_q)) ** 2;
      power_samples <= power_samples + 1;
    end
  end

  // Engine feed
  // In slot 6 the feed holds the taps and NORM of the next step, from the
  // half that the test's handoffs make active in that step: half 1 with the
  // detected candidate from period 3, half 0 with the forced one in periods
  // 10 to 12, half 1 again after the detection hands back, and zeros before
  // the first switch.
  int period_count = 0;
  int feed_checks = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      period_count <= 0;
    end else if (dut.n == 11'd2047 && dut.slot == 3'd7) begin
      period_count <= period_count + 1;
    end
  end

  always @(posedge clk) begin
    int step;
    int period;
    bit forced;
    int c;
    int lag;
    int index;
    longint power;
    int norm;
    logic [TAPS*16-1:0] taps;
    if (rst_n && stream_on && dut.slot == 3'd6) begin
      step = (int'(dut.n) + 1) % 2048;
      period = step == 0 ? period_count + 1 : period_count;
      forced = period >= 10 && period < 13;
      c = forced ? FORCED_CANDIDATE : TRUE_CANDIDATE;
      lag = forced ? FORCED_LAG : TRUE_LAG;
      taps = '0;
      power = 0;
      for (int k = 0; k < TAPS; k++) begin
        index = wrap(step - k - lag + LEAD);
        taps[16 * k +: 16] = packed_sample(c, index);
        power += candidate_i[c][index] ** 2 + candidate_q[c][index] ** 2;
      end
      norm = 0;
      while (power > 1 && (64'd1 << norm) < power) begin
        norm++;
      end
      if (period < 3) begin
        taps = '0;
        norm = 0;
      end
      feed_checks++;
      if (dut.la_ref_valid !== (period >= 3) || (period >= 3 && dut.la_half !== !forced)
          || dut.la_x !== taps || dut.la_norm !== 5'(norm)) begin
        $display("ERROR feed for step %0d of period %0d: valid %b half %b taps %h norm %0d, expected taps %h norm %0d",
                 step, period, dut.la_ref_valid, dut.la_half, dut.la_x, dut.la_norm, taps, norm);
        errors++;
      end
    end
  end

  // AHB-Lite single transfers
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'b010;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) begin
      @(posedge hclk);
      #0.1;
    end
    error = hresp;
    rdata = hrdata;
    if (hresp) begin
      @(posedge hclk);
      #0.1;
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error) begin
      $display("ERROR write %h answered ERROR", address);
      errors++;
    end
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      $display("ERROR read %h answered ERROR", address);
      errors++;
    end
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // Core reset, released just after a falling clock edge
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (80) @(negedge clk);
    rst_n = 1'b1;
    cycle = -2;
    // The bridge answers ERROR until it has seen the release.
    repeat (16) @(negedge clk);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Best magnitude and lag of a candidate over a sweep, as the tracker keeps it
  task automatic expected_best(input int c, input int lag_start, input int lags,
                               output int best_magnitude, output int best_lag);
    best_magnitude = -1;
    best_lag = 0;
    for (int l = 0; l < lags; l++) begin
      int lag;
      longint sum_i;
      longint sum_q;
      int magnitude;
      lag = wrap(lag_start + l);
      sum_i = 0;
      sum_q = 0;
      for (int m = 0; m < 2048; m++) begin
        int s_i;
        int s_q;
        int b_i;
        int b_q;
        s_i = candidate_i[TRUE_CANDIDATE][wrap(m - TRUE_LAG)];
        s_q = candidate_q[TRUE_CANDIDATE][wrap(m - TRUE_LAG)];
        b_i = candidate_i[c][wrap(m - lag)] >= 0 ? 1 : -1;
        b_q = candidate_q[c][wrap(m - lag)] >= 0 ? 1 : -1;
        sum_i += s_i * b_i + s_q * b_q;
        sum_q += s_q * b_i - s_i * b_q;
      end
      magnitude = int'((sum_i < 0 ? -sum_i : sum_i) + (sum_q < 0 ? -sum_q : sum_q));
      if (magnitude > best_magnitude) begin
        best_magnitude = magnitude;
        best_lag = lag;
      end
    end
  endtask

  task automatic check_history_row(input int row, input int lag_start, input int lags);
    logic [31:0] data;
    int magnitude;
    int lag;
    for (int c = 0; c < 8; c++) begin
      expected_best(c, lag_start, lags, magnitude, lag);
      read_word(16'h2000 + 16'(4 * (8 * row + c)), data);
      check($sformatf("history row %0d candidate %0d", row, c), data, {1'b0, 11'(lag), 20'(magnitude)});
    end
  endtask

  task automatic check_half(input int half, input int c, input int lag);
    logic [31:0] data;
    int bad;
    bad = 0;
    for (int w = 0; w < 512; w++) begin
      for (int k = 0; k < 2; k++) begin
        int first;
        first = 4 * w + 2 * k;
        read_word(16'h4000 + 16'(16'h1000 * half + 8 * w + 4 * k), data);
        if (data !== {packed_sample(c, wrap(first + 1 - lag + LEAD)), packed_sample(c, wrap(first - lag + LEAD))}) begin
          bad++;
        end
      end
    end
    if (bad != 0) begin
      $display("ERROR half %0d: %0d of 1024 parts differ from candidate %0d at lag %0d", half, bad, c, lag);
      errors += bad;
    end
  endtask

  initial begin
    logic [31:0] data;

    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 2048; i++) begin
        candidate_i[c][i] = next_sample();
        candidate_q[c][i] = next_sample();
      end
    end

    // Load every candidate, then reset the core; the store keeps them
    repeat (20) @(posedge hclk);
    hresetn = 1'b1;
    core_reset();
    for (int c = 0; c < 8; c++) begin
      for (int w = 0; w < 512; w++) begin
        for (int k = 0; k < 2; k++) begin
          write_word(16'h8000 + 16'(16'h1000 * c + 8 * w + 4 * k),
                     {packed_sample(c, 4 * w + 2 * k + 1), packed_sample(c, 4 * w + 2 * k)});
        end
      end
    end
    read_word(16'h8000 + 16'h1000 * 7 + 16'h0FF8, data);
    check("store read-back", data, {packed_sample(7, 2045), packed_sample(7, 2044)});
    $display("candidates loaded at cycle %0d", cycle);

    // One-period sweeps around the true lag, detection on a single hit
    stream_on = 1'b1;
    core_reset();
    write_word(16'h000C, {10'd0, 6'd1, 5'd0, 11'd1221});
    write_word(16'h0010, {2'd0, 4'd3, 6'd1, 20'(THRESHOLD)});
    write_word(16'h0004, 32'd1);
    $display("enabled at cycle %0d", cycle);

    // Sweep k covers period k + 1. Sweep 0 reads the partial window of
    // period 0 and already hands off, with the switch at the start of period
    // 3. Sweep 1 reads the first full window, and its decision lands in
    // step 512 of period 3.
    wait_cycle(3 * 16384 + 4200);
    read_word(16'h0020, data);
    check("DETECTION after sweep 1", data, {1'b1, 3'(TRUE_CANDIDATE), 1'b0, 11'(TRUE_LAG), 10'd0, 6'd2});
    check_history_row(1, 1221, 32);
    read_word(16'h0018, data);
    check("STATUS after the first switch", data & 32'h07FF_072F,
          {5'd0, 11'(TRUE_LAG), 5'd0, 3'(TRUE_CANDIDATE), 2'd0, 1'b1, 1'b0, 4'b0001});
    read_word(16'h0028, data);
    check("TARGET", data, {1'b1, 3'(TRUE_CANDIDATE), 1'b0, 11'(TRUE_LAG), 16'd0});
    read_word(16'h0024, data);
    check("HANDOFFS", data, {16'd1, 16'd1});

    // Residual over period 4
    wait_cycle(4 * 16384);
    measure = 1'b1;
    wait_cycle(5 * 16384);
    measure = 1'b0;
    $display("input power %0d, residual power %0d over %0d samples", input_power, output_power, power_samples);
    if (power_samples == 0 || output_power * 100 > input_power) begin
      $display("ERROR residual is not 20 dB below the input");
      errors++;
    end

    // A three-period sweep with sample offset 7, taken by sweep 5 (periods 6 to 8)
    write_word(16'h000C, {10'd0, 6'd3, 5'd0, 11'd1183});
    check_half(1, TRUE_CANDIDATE, TRUE_LAG);
    $display("first handoff checked at cycle %0d", cycle);
    wait_cycle(9 * 16384 + 4200);
    read_word(16'h0020, data);
    check("DETECTION after sweep 5", data, {1'b1, 3'(TRUE_CANDIDATE), 1'b0, 11'(TRUE_LAG), 10'd0, 6'd6});
    check_history_row(5, 1183, 96);
    $display("three-period sweep checked at cycle %0d", cycle);

    // A sweep across lag 0 for sweep 7 (periods 12 and 13), since sweep 6
    // has already started with the three-period setting
    write_word(16'h000C, {10'd0, 6'd2, 5'd0, 11'd2030});

    // Forced handoff with a misaligned lag into half 0, switching at the
    // start of period 10
    write_word(16'h0014, {1'b1, 4'd0, 11'(FORCED_LAG), 13'd0, 3'(FORCED_CANDIDATE)});

    // Store traffic while the copy runs: rewrite the copied candidate with
    // its own contents, and read another candidate and the active half
    for (int w = 0; w < 16; w++) begin
      write_word(16'h8000 + 16'(16'h1000 * FORCED_CANDIDATE + 8 * w + 4),
                 {packed_sample(FORCED_CANDIDATE, 4 * w + 3), packed_sample(FORCED_CANDIDATE, 4 * w + 2)});
      read_word(16'h8000 + 16'(16'h1000 * 2 + 8 * w), data);
      check($sformatf("candidate 2 word %0d during the copy", w), data,
            {packed_sample(2, 4 * w + 1), packed_sample(2, 4 * w)});
      read_word(16'h5000 + 16'(8 * w + 4), data);
      check($sformatf("half 1 word %0d during the copy", w), data,
            {packed_sample(TRUE_CANDIDATE, wrap(4 * w + 3 - TRUE_LAG + LEAD)),
             packed_sample(TRUE_CANDIDATE, wrap(4 * w + 2 - TRUE_LAG + LEAD))});
    end
    wait_cycle(10 * 16384 + 1000);
    read_word(16'h0018, data);
    check("STATUS after the forced switch", data & 32'h07FF_072F,
          {5'd0, 11'(FORCED_LAG), 5'd0, 3'(FORCED_CANDIDATE), 2'd0, 1'b0, 1'b0, 4'b0001});
    check_half(0, FORCED_CANDIDATE, FORCED_LAG);
    $display("forced handoff checked at cycle %0d", cycle);

    wait_cycle(14 * 16384 + 4200);
    check_history_row(7, 2030, 64);
    $display("wrapping sweep checked at cycle %0d", cycle);

    if (feed_checks < 14 * 2048) begin
      $display("ERROR only %0d feed checks", feed_checks);
      errors++;
    end
    if (errors == 0) begin
      $display("DETECT PASS");
    end else begin
      $display("DETECT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #3ms;
    $display("DETECT FAIL: watchdog");
    $finish;
  end

endmodule
