// Capture of the antenna sum and replay of the previous window.
// Each time step we add the accepted samples, scale and saturate the sum to
// 8-bit I/Q and shift it into a 128-bit word, which is written to the window
// macro of the period every eight steps. The other macro holds the previous
// window, and we replay it one sample per cycle, eight times per period,
// starting each period at the word offset that the tracker gives us.
module ric_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  slot,
  input  logic [10:0] n,
  input  logic        period_parity,
  input  logic        accepted,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [3:0]  capture_shift,
  input  logic [10:0] replay_offset,
  output logic [15:0] replay_sample,
  output logic        replay_last,
  output logic [3:0]  replay_position,
  output logic [2:0]  replay_delay
);

  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic signed [18:0] addend_i;
  logic signed [18:0] addend_q;
  logic [3:0] shift_local;
  logic signed [19:0] rounding;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic [7:0] clamped_i;
  logic [7:0] clamped_q;
  logic word_clock;
  logic [127:0] capture_word;
  logic write_step;
  logic write_macro;
  logic [7:0] write_address;
  logic read_step;
  logic read_macro;
  logic [7:0] read_offset;
  logic [7:0] read_address;
  logic [10:0] offset;
  logic read_from_1;
  logic replay_clock;
  logic [127:0] replay_word;
  logic [1:0] window_ce;
  logic [1:0] window_we;
  logic [7:0] window_addr [2];
  logic [127:0] window_rdata [2];
  logic [7:0] replay_round;

  // Step sums
  assign addend_i = accepted ? 19'(signed'(smp_i)) : '0;
  assign addend_q = accepted ? 19'(signed'(smp_q)) : '0;

  always_ff @(posedge clk) begin
    sum_i <= (slot == 3'd0 ? '0 : sum_i) + addend_i;
    sum_q <= (slot == 3'd0 ? '0 : sum_q) + addend_q;
  end

  // Scaling with round half up
  // The setting comes from the register file at the far end of the block, so
  // we register it here, together with its rounding constant, to keep that
  // wire out of the scaling path. In slot 0 the sums hold the whole previous
  // step.
  always_ff @(posedge clk) begin
    shift_local <= capture_shift;
    rounding <= signed'((20'd1 << capture_shift) >> 1);
  end

  always_ff @(posedge clk) begin
    if (slot == 3'd0) begin
      scaled_i <= (20'(sum_i) + rounding) >>> shift_local;
      scaled_q <= (20'(sum_q) + rounding) >>> shift_local;
    end
  end

  // Saturation to [-127, 127]
  function automatic logic [7:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd127) begin
      return 8'sd127;
    end else if (value < -20'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  assign clamped_i = saturate(scaled_i);
  assign clamped_q = saturate(scaled_q);

  // Capture word
  // The newest step enters at the top, so after eight steps step 8w sits in
  // the lowest sample of the word.
  ric_clock_gate u_word_gate (
    .clk(clk),
    .enable(slot == 3'd1),
    .scan_en(scan_en),
    .gclk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    capture_word <= {clamped_q, clamped_i, capture_word[127:16]};
  end

  // Window writes
  // The word of steps 8w to 8w + 7 is complete in slot 2 of step 8w + 8. Word
  // 255 is written in step 0 of the next period, into the macro of the period
  // that it belongs to.
  assign write_step = slot == 3'd2 && n[2:0] == 3'd0;
  assign write_macro = n == 11'd0 ? !period_parity : period_parity;
  assign write_address = n[10:3] - 8'd1;

  // Replay reads
  // A replay position runs 16 cycles behind the time base, so the read in
  // step n fetches the word for replay round n - 1. The new offset is taken
  // with the first read of a period, in step 1.
  assign read_step = slot == 3'd6;
  assign read_macro = n == 11'd0 ? period_parity : !period_parity;
  assign replay_round = n[7:0] - 8'd1;
  assign read_offset = n == 11'd1 ? replay_offset[10:3] : offset[10:3];
  assign read_address = read_offset + replay_round;

  always_ff @(posedge clk) begin
    if (read_step && n == 11'd1) begin
      offset <= replay_offset;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      window_ce[m] = !rst && ((write_step && write_macro == 1'(m)) || (read_step && read_macro == 1'(m)));
      window_we[m] = !rst && write_step && write_macro == 1'(m);
      window_addr[m] = write_step ? write_address : read_address;
    end
  end

  ric_sram_256x128 u_window_0 (
    .clk(clk),
    .ce(window_ce[0]),
    .we(window_we[0]),
    .addr(window_addr[0]),
    .wdata(capture_word),
    .rdata(window_rdata[0])
  );

  ric_sram_256x128 u_window_1 (
    .clk(clk),
    .ce(window_ce[1]),
    .we(window_we[1]),
    .addr(window_addr[1]),
    .wdata(capture_word),
    .rdata(window_rdata[1])
  );

  // Replay word, loaded in slot 7 for the next step
  always_ff @(posedge clk) begin
    if (read_step) begin
      read_from_1 <= read_macro;
    end
  end

  ric_clock_gate u_replay_gate (
    .clk(clk),
    .enable(slot == 3'd7),
    .scan_en(scan_en),
    .gclk(replay_clock)
  );

  always_ff @(posedge replay_clock) begin
    replay_word <= read_from_1 ? window_rdata[1] : window_rdata[0];
  end

  // Replay stream
  // Replay position k = 8 * (n - 2) + slot modulo 2048. The delay is the
  // offset's sample part, which the correlator applies to the sign bits, and
  // it changes with the first sample of a period.
  always_ff @(posedge clk) begin
    replay_sample <= replay_word[16 * slot +: 16];
    if (n == 11'd2 && slot == 3'd0) begin
      replay_delay <= offset[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_last <= 1'b0;
      replay_position <= '0;
    end else begin
      replay_last <= n[7:0] == 8'd1 && slot == 3'd7;
      replay_position <= n[7:0] == 8'd2 ? {1'b0, slot} : n[7:0] == 8'd3 ? {1'b1, slot} : 4'd15;
    end
  end

endmodule
