// Self-checking top-level testbench of ric

`timescale 1ns/1ps

module ric_tb;
  import ric_tb_pkg::*;

  localparam int HISTORY_DEPTH = 64;
  localparam int FAILURE_LIMIT = 40;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int AHB_RESET_CYCLES = 8;
  // The bridge sees the core reset through a synchronizer within three hclk
  // cycles; the bench allows one more before it insists on the outcome.
  localparam int BRIDGE_MARGIN = 4;

  string       test_name;
  string       case_root;
  int unsigned seed;
  real         period_ns;
  real         hclk_period_ns = 2.5;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.01725;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Design under test
  logic        rst_n;
  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [2:0]  in_ant;
  logic        in_clip;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [2:0]  out_ant;
  logic        out_clip;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  ric dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_ant    (in_ant),
    .in_clip   (in_clip),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_ant   (out_ant),
    .out_clip  (out_clip),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  ric_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // Results
  int failures = 0;
  longint checks = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL at %0.3f ns (clk edge %0d): %s", $realtime, edge_count, message);
  endfunction

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    int total;
    total = failures + ahb.failures;
    $display("FIGURE cycles %0d", edge_count - run_start_edge);
    if (total == 0 && checks > 0) begin
      $display("%s: %0d checks passed", test_name, checks);
      $display("BENCH PASS");
    end else if (total == 0) begin
      $display("BENCH FAIL %s: no check was made", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d failures in %0d checks", test_name, total, checks);
    end
    $finish;
  endtask

  always @(negedge clk)
    if (failures + ahb.failures > FAILURE_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures + ahb.failures);
      finish_run();
    end

  // Watchdog
  realtime watchdog_ns = 4.0e5;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime + 0.001);
    $display("BENCH FAIL %s: watchdog expired at %0.3f ns", test_name, $realtime);
    failures++;
    finish_run();
  end

  // Test data generator, independent of $urandom so that a seed repeats a run
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Core edge record
  //
  // Edge E is a reset edge when rst_n was sampled low at edge E - 2, which
  // is when the synchronized reset acts. A sample taken at edge E leaves on
  // out_* after edge E + 2 when E, E + 1 and E + 2 are all normal edges.
  longint      edge_count = 0;
  logic        rst_at_edge[HISTORY_DEPTH];
  logic [36:0] input_at_edge[HISTORY_DEPTH];
  longint      first_normal_edge = 0;
  longint      run_start_edge = 0;
  realtime     first_reset_time = 0;
  realtime     first_normal_time = 0;

  function automatic logic normal_edge(longint number);
    if (number < 3 || number <= edge_count - HISTORY_DEPTH + 2)
      return 1'b0;
    return rst_at_edge[(number - 2) % HISTORY_DEPTH];
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    rst_at_edge[edge_count % HISTORY_DEPTH] = rst_n;
    input_at_edge[edge_count % HISTORY_DEPTH] = {in_valid, in_clip, in_ant, in_i, in_q};
    if (edge_count >= 4 && normal_edge(edge_count) && !normal_edge(edge_count - 1)) begin
      first_normal_edge = edge_count;
      first_normal_time = $realtime;
    end
    if (edge_count >= 3 && !normal_edge(edge_count) && (edge_count == 3 || normal_edge(edge_count - 1)))
      first_reset_time = $realtime;
  end

  function automatic longint core_cycle();
    return edge_count - first_normal_edge;
  endfunction

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  // Resets
  //
  // Both resets change after a falling edge. core_reset(N) has rst_n
  // sampled low at exactly N rising edges of clk, and ahb_reset(N) has
  // hresetn sampled low at exactly N rising edges of hclk.
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Waits until the core has left reset and the bridge has had time to see it
  task automatic wait_core_ready();
    while (!normal_edge(edge_count) || !rst_n)
      @(negedge clk);
    wait_hclk(BRIDGE_MARGIN + 1);
  endtask

  // Sample stream
  logic        stream_enable = 1'b0;
  logic        stream_scripted = 1'b0;
  logic [36:0] scripted_sample[longint];
  int          stream_gap_percent = 12;
  logic        wrong_antenna_request = 1'b0;
  logic        player_mode = 1'b0;
  logic        case_started = 1'b0;
  longint      case_start_edge = 0;
  logic [36:0] stream_data[$];
  logic [36:0] expect_data[$];
  longint      player_end_cycle = 0;

  function automatic logic [36:0] generated_sample(longint number);
    logic [36:0] sample;
    logic        valid;
    valid = random_below(100) >= stream_gap_percent;
    sample[36] = valid;
    sample[35] = random_below(16) == 0;
    sample[34:32] = 3'(number);
    sample[31:16] = random_word()[15:0];
    sample[15:0] = random_word()[15:0];
    if (valid && wrong_antenna_request) begin
      sample[34:32] = sample[34:32] + 3'd1 + 3'(random_below(7));
      wrong_antenna_request = 1'b0;
    end
    return sample;
  endfunction

  always @(negedge clk) begin
    logic [36:0] sample;
    longint      next_cycle;
    next_cycle = edge_count + 1 - case_start_edge;
    if (player_mode) begin
      sample = '0;
      if (case_started) begin
        if (next_cycle >= 0 && next_cycle < stream_data.size())
          sample = stream_data[next_cycle];
        rst_n = !reset_scheduled(next_cycle);
      end
    end else if (stream_scripted) begin
      next_cycle = edge_count + 1 - first_normal_edge;
      if (scripted_sample.exists(next_cycle))
        sample = scripted_sample[next_cycle];
      else
        sample = {1'b0, 36'(random_word())};
    end else if (stream_enable) begin
      sample = generated_sample(edge_count + 1);
    end else begin
      sample = {1'b0, 36'(random_word()) ^ {random_word(), 4'h0}};
    end
    {in_valid, in_clip, in_ant, in_i, in_q} = sample;
  end

  // Output checks
  //
  // Outputs are read at the falling edge, half a period after the rising
  // edge that set them. Nothing is judged before the first reset edge.
  logic        passthrough_check = 1'b0;
  longint      output_mismatches = 0;

  function automatic string sample_text(logic [36:0] sample);
    return $sformatf("valid %b clip %b ant %0d i %04h q %04h",
                     sample[36], sample[35], sample[34:32], sample[31:16], sample[15:0]);
  endfunction

  function automatic void compare_output(logic [36:0] expected, string where);
    logic [36:0] seen;
    seen = {out_valid, out_clip, out_ant, out_i, out_q};
    checks++;
    if (seen !== expected) begin
      output_mismatches++;
      fail($sformatf("%s: out_* expected %s, got %s (differing bits %h)",
                     where, sample_text(expected), sample_text(seen), seen ^ expected));
    end
  endfunction

  always @(negedge clk) begin
    logic [36:0] expected;
    longint      cycle;
    if (edge_count >= 3) begin
      if (player_mode && case_started && edge_count >= case_start_edge) begin
        cycle = edge_count - case_start_edge;
        if (cycle < expect_data.size() && cycle <= player_end_cycle) begin
          compare_output(expect_data[cycle], $sformatf("cycle %0d", cycle));
          measure_workload(cycle);
        end
      end else begin
        if (normal_edge(edge_count) && normal_edge(edge_count - 1) && normal_edge(edge_count - 2)
            && input_at_edge[(edge_count - 2) % HISTORY_DEPTH][36])
          expected = input_at_edge[(edge_count - 2) % HISTORY_DEPTH];
        else
          expected = '0;
        if (passthrough_check || !normal_edge(edge_count))
          compare_output(expected, $sformatf("edge %0d (core cycle %0d)", edge_count, core_cycle()));
      end
    end
  end

  // Register helpers
  task automatic write_expect(logic [15:0] address, logic [31:0] data, ahb_result_e expected);
    ahb_result_e result;
    ahb.write(address, data, result);
    check(result == expected, $sformatf("write %08h to %04h ended %s, expected %s",
                                        data, address, result_name(result), result_name(expected)));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
    ahb_result_e result;
    logic [31:0] data;
    ahb.read(address, data, result);
    check(result == RESULT_OKAY && (data & mask) == (expected & mask),
          $sformatf("read %04h gave %08h %s, expected %08h under mask %08h",
                    address, data, result_name(result), expected, mask));
  endtask

  task automatic read_okay(logic [15:0] address, output logic [31:0] data);
    ahb_result_e result;
    ahb.read(address, data, result);
    check(result == RESULT_OKAY, $sformatf("read %04h ended %s", address, result_name(result)));
  endtask

  task automatic sized_expect(logic write, logic [15:0] address, logic [2:0] size,
                              ahb_result_e expected);
    ahb_outcome_t outcome;
    ahb.transfer(write, address, random_word(), size, outcome);
    check(outcome.result == expected,
          $sformatf("%s of size %0d at %04h ended %s, expected %s", write ? "write" : "read",
                    size, address, result_name(outcome.result), result_name(expected)));
  endtask

`include "ric_tb_player.svh"
`include "ric_tb_directed.svh"

  // Run
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_clip = 1'b0;
    in_ant = '0;
    in_i = '0;
    in_q = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    $display("run %s seed %0d clk period %0.5f ns", test_name, seed, period_ns);

    if (is_directed(test_name))
      run_directed(test_name);
    else
      play_case(test_name);
    finish_run();
  end

endmodule
