// Bank of 32 correlator lanes, candidate c and lag offset d = 0 to 3.
// Every lane adds the same window sample, which reaches all slices through
// registers of equal depth, while the lag offset is applied to the sign bits.
// Each candidate keeps its last 16 sign pairs, and lane d takes the pair from
// delay + d cycles ago, or four more in the first positions of a replay,
// where the earlier pairs belong to the previous replay. Results are copied
// at the last sample and shift out over the next 32 cycles, slice 7 and
// d = 0 first.
module ric_correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] replay_sample,
  input  logic        replay_last,
  input  logic [3:0]  replay_position,
  input  logic [2:0]  replay_delay,
  input  logic [15:0] sign_pairs,
  output logic        result_valid,
  output logic [19:0] result_i,
  output logic [19:0] result_q
);

  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [8:0] root_sum;
  logic signed [8:0] root_difference;
  logic root_last;
  logic [3:0] root_select [4];
  logic signed [8:0] middle_sum [4];
  logic signed [8:0] middle_difference [4];
  logic middle_last [4];
  logic [3:0] middle_select [4][4];
  logic signed [8:0] slice_sum [8];
  logic signed [8:0] slice_difference [8];
  logic slice_last [8];
  logic [1:0] sign_line [8][16];
  logic [1:0] lane_sign [8][4];
  logic result_clock [8];
  logic [39:0] chain [33];
  logic [5:0] drain_count;
  logic drain_shift;

  // Root of the sample bus
  assign sample_i = replay_sample[7:0];
  assign sample_q = replay_sample[15:8];

  always_ff @(posedge clk) begin
    root_sum <= 9'(sample_i) + 9'(sample_q);
    root_difference <= 9'(sample_i) - 9'(sample_q);
  end

  // Sign delays of the four lane offsets
  // The previous replay's sign sequence runs one word ahead of this one's.
  always_ff @(posedge clk) begin
    if (rst) begin
      root_last <= 1'b0;
      for (int d = 0; d < 4; d++) begin
        root_select[d] <= '0;
      end
    end else begin
      root_last <= replay_last;
      for (int d = 0; d < 4; d++) begin
        if (replay_position < 4'(replay_delay) + 4'(d)) begin
          root_select[d] <= 4'(replay_delay) + 4'(d) + 4'd4;
        end else begin
          root_select[d] <= 4'(replay_delay) + 4'(d);
        end
      end
    end
  end

  // Middle of the sample bus, one stage for each pair of slices
  // The copies are kept, because synthesis would merge these equal registers
  // into one that drives all 32 lanes along the detection zone.
  for (genvar g = 0; g < 4; g++) begin : g_pair

    (* keep *)
    always_ff @(posedge clk) begin
      middle_sum[g] <= root_sum;
      middle_difference[g] <= root_difference;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        middle_last[g] <= 1'b0;
        for (int d = 0; d < 4; d++) begin
          middle_select[g][d] <= '0;
        end
      end else begin
        middle_last[g] <= root_last;
        for (int d = 0; d < 4; d++) begin
          middle_select[g][d] <= root_select[d];
        end
      end
    end

  end

  // Slices
  for (genvar c = 0; c < 8; c++) begin : g_slice

    // Last stage of the sample bus
    (* keep *)
    always_ff @(posedge clk) begin
      slice_sum[c] <= middle_sum[c / 2];
      slice_difference[c] <= middle_difference[c / 2];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        slice_last[c] <= 1'b0;
      end else begin
        slice_last[c] <= middle_last[c / 2];
      end
    end

    // Sign line of the candidate
    // Entry t holds the pair of replay position x + 1 - t while the middle
    // registers hold position x, so a delay s is entry s + 1.
    always_ff @(posedge clk) begin
      sign_line[c][0] <= sign_pairs[2 * c +: 2];
      for (int t = 1; t < 16; t++) begin
        sign_line[c][t] <= sign_line[c][t - 1];
      end
    end

    always_ff @(posedge clk) begin
      for (int d = 0; d < 4; d++) begin
        lane_sign[c][d] <= sign_line[c][middle_select[c / 2][d] + 4'd1];
      end
    end

    // Result registers of the slice
    ric_clock_gate u_result_gate (
      .clk(clk),
      .enable(slice_last[c] || drain_shift),
      .scan_en(scan_en),
      .gclk(result_clock[c])
    );

    for (genvar d = 0; d < 4; d++) begin : g_lane
      ric_correlator_lane u_lane (
        .clk(clk),
        .result_clk(result_clock[c]),
        .sample_sum(slice_sum[c]),
        .sample_difference(slice_difference[c]),
        .sign(lane_sign[c][d]),
        .last(slice_last[c]),
        .chain_in(chain[4 * (7 - c) + d + 1]),
        .chain_out(chain[4 * (7 - c) + d])
      );
    end

  end

  assign chain[32] = '0;

  // Drain
  // The chain is loaded at the last sample, then presents 32 results, one
  // per cycle, with 31 shifts.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
    end else if (slice_last[0]) begin
      drain_count <= 6'd32;
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  assign drain_shift = drain_count > 6'd1;
  assign result_valid = drain_count != 6'd0;
  assign result_i = chain[0][19:0];
  assign result_q = chain[0][39:20];

endmodule
