// Time base: counters after reset, alignment, run state and its early copy
module time_base_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_sync;
  logic rst;

  always #0.5086 clk = !clk;

  ric_synchronizer u_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign rst = !rst_n_sync;

  logic        enable = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [2:0]  in_ant = '0;
  logic        in_clip = 1'b0;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [2:0]  smp_ant;
  logic        smp_clip;
  logic [2:0]  slot;
  logic [10:0] n;
  logic        period_parity;
  logic        accepted;
  logic        running;
  logic        la_running;
  logic        order_error;

  ric_time_base u_time_base (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .in_ant(in_ant),
    .in_clip(in_clip),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_ant(smp_ant),
    .smp_clip(smp_clip),
    .slot(slot),
    .n(n),
    .period_parity(period_parity),
    .accepted(accepted),
    .running(running),
    .la_running(la_running),
    .order_error(order_error)
  );

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures < 20)
      $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // Stimulus: the bench sets these between edges
  int  phase = 5;
  int  gap_percent = 0;
  int  wrong_percent = 0;
  int  cycle = 0;

  always @(posedge clk) begin
    logic valid;
    cycle <= cycle + 1;
    valid = $urandom_range(99, 0) >= gap_percent;
    in_valid <= valid;
    in_ant <= $urandom_range(99, 0) < wrong_percent ? 3'($urandom) : 3'((cycle + phase) % 8);
    in_i <= 16'(cycle);
    in_q <= $urandom;
    in_clip <= $urandom;
  end

  // Trace, one entry per cycle, sampled between edges
  typedef struct packed {
    logic        rst;
    logic        enable;
    logic        smp_valid;
    logic [15:0] smp_i;
    logic [2:0]  smp_ant;
    logic        smp_clip;
    logic [2:0]  slot;
    logic [10:0] n;
    logic        parity;
    logic        accepted;
    logic        running;
    logic        la_running;
    logic        order_error;
    logic        in_clip_before;
  } entry_t;

  entry_t trace [$];
  logic in_clip_edge;

  always @(posedge clk)
    in_clip_edge <= in_clip;

  always @(negedge clk) begin
    entry_t entry;
    entry.rst = rst;
    entry.enable = enable;
    entry.smp_valid = smp_valid;
    entry.smp_i = smp_i;
    entry.smp_ant = smp_ant;
    entry.smp_clip = smp_clip;
    entry.slot = slot;
    entry.n = n;
    entry.parity = period_parity;
    entry.accepted = accepted;
    entry.running = running;
    entry.la_running = la_running;
    entry.order_error = order_error;
    entry.in_clip_before = in_clip_edge;
    trace.push_back(entry);
  end

  // Checks over the whole trace
  int alignments = 0;
  int starts = 0;
  int wraps = 0;
  int accepted_count = 0;
  int order_errors = 0;

  task automatic check_trace();
    int first = -1;
    int enable_rise = -1;
    int align = -1;
    int disable_at = -1;
    logic expect_running;
    logic waiting;

    for (int c = 1; c < trace.size(); c++) begin
      entry_t now = trace[c];
      entry_t last = trace[c - 1];

      if (now.rst) begin
        first = -1;
        enable_rise = -1;
        align = -1;
        disable_at = -1;
        waiting = 1'b0;
        if (last.rst && (now.running || now.la_running))
          fail($sformatf("cycle %0d: running in reset", c));
        continue;
      end

      // The first cycle out of reset holds the reset values, and the first
      // sample arrives in the next one
      if (last.rst) begin
        first = c;
        if (now.slot != 0 || now.n != 0 || now.parity != 0 || now.smp_valid || now.running)
          fail($sformatf("cycle %0d: first cycle after reset has slot %0d n %0d period %0d valid %0d",
                         c, now.slot, now.n, now.parity, now.smp_valid));
        continue;
      end
      if (first < 0)
        continue;
      if (c == first + 1) begin
        if (now.slot != 0 || now.n != 0 || now.parity != 0 || !now.smp_valid)
          fail($sformatf("cycle %0d: first sample after reset has slot %0d n %0d period %0d valid %0d",
                         c, now.slot, now.n, now.parity, now.smp_valid));
        continue;
      end

      // Enable and disable as seen by the time base
      if (now.enable && !last.enable) begin
        enable_rise = c;
        waiting = 1'b0;
      end
      if (!now.enable && last.enable)
        disable_at = c;
      if (enable_rise >= 0 && c == enable_rise + 2 && now.enable)
        waiting = 1'b1;

      // Counters: either count on, or align on the first valid sample of the waiting state
      if (waiting && now.smp_valid) begin
        waiting = 1'b0;
        align = c;
        alignments++;
        if (now.slot != now.smp_ant || now.n != last.n || now.parity != last.parity)
          fail($sformatf("cycle %0d: aligning sample has slot %0d ant %0d n %0d (was %0d)",
                         c, now.slot, now.smp_ant, now.n, last.n));
        if (now.running)
          fail($sformatf("cycle %0d: aligned while running", c));
      end else begin
        if (now.slot != 3'(last.slot + 1))
          fail($sformatf("cycle %0d: slot %0d after %0d", c, now.slot, last.slot));
        if (now.n != 11'(last.n + (last.slot == 7)))
          fail($sformatf("cycle %0d: n %0d after %0d at slot %0d", c, now.n, last.n, last.slot));
        if (now.parity != (last.parity ^ (last.slot == 7 && last.n == 2047)))
          fail($sformatf("cycle %0d: period parity wrong", c));
        if (last.slot == 7 && last.n == 2047)
          wraps++;
      end
      if (!now.enable)
        waiting = 1'b0;

      // Run state: from the first slot 0 at least eight cycles after the
      // aligning sample, until three cycles after the enable falls
      expect_running = 1'b0;
      if (align >= 0 && c >= align + 8 && (disable_at < align || c < disable_at + 3)) begin
        expect_running = trace[c - 1].running || now.slot == 0;
      end
      if (now.running != expect_running)
        fail($sformatf("cycle %0d: running %0d, expected %0d (aligned at %0d, slot %0d)",
                       c, now.running, expect_running, align, now.slot));
      if (now.running && !last.running)
        starts++;
      if (c + 2 < trace.size() && !trace[c + 2].rst && now.la_running != trace[c + 2].running)
        fail($sformatf("cycle %0d: la_running %0d but running %0d two cycles later",
                       c, now.la_running, trace[c + 2].running));

      // Sample checks and the input register
      if (now.accepted != (now.running && now.smp_valid && now.smp_ant == now.slot))
        fail($sformatf("cycle %0d: accepted wrong", c));
      if (now.order_error != (now.running && now.smp_valid && now.smp_ant != now.slot))
        fail($sformatf("cycle %0d: order_error wrong", c));
      if (now.smp_clip != now.in_clip_before)
        fail($sformatf("cycle %0d: input register clip flag wrong", c));
      accepted_count += now.accepted;
      order_errors += now.order_error;
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    enable = 1'b0;
    run(cycles);
    rst_n = 1'b1;
  endtask

  initial begin
    #1ms;
    fail("watchdog");
    $finish;
  end

  initial begin
    // First sample after reset, over two periods
    phase = 5;
    run(70);
    rst_n = 1'b1;
    run(20);

    // Enable with gaps, then steady traffic past two wraps of n
    gap_percent = 60;
    @(negedge clk);
    enable = 1'b1;
    run(40);
    gap_percent = 0;
    run(2 * 16384 + 200);

    // A few antennas out of order
    wrong_percent = 5;
    run(400);
    wrong_percent = 0;

    // Disable, re-enable on every antenna phase, with and without gaps
    for (int p = 0; p < 16; p++) begin
      @(negedge clk);
      enable = 1'b0;
      run(1 + p % 5);
      phase = p % 8;
      gap_percent = p < 8 ? 0 : 50;
      enable = 1'b1;
      run(40 + p);
    end
    gap_percent = 0;

    // A one-cycle disable while running
    run(30);
    @(negedge clk);
    enable = 1'b0;
    @(negedge clk);
    enable = 1'b1;
    phase = 2;
    run(60);

    // Core reset in mid-run, at its minimum length
    reset_core(64);
    run(50);
    enable = 1'b1;
    run(100);

    check_trace();
    $display("%0d cycles, %0d alignments, %0d starts, %0d wraps of n, %0d accepted, %0d order errors",
             trace.size(), alignments, starts, wraps, accepted_count, order_errors);
    if (alignments < 18 || starts < 18 || wraps < 2 || order_errors == 0)
      fail("trace did not reach every case");
    if (failures == 0)
      $display("TIME BASE PASS");
    else
      $display("TIME BASE FAIL: %0d failures", failures);
    $finish;
  end

endmodule
