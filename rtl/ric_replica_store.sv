// Candidate sequences, the ping-pong reference halves and the handoff.
// The correlator reads every slice's even macro in slot 6 and its odd macro
// in slot 2, and we turn those words into one sign pair per candidate and
// cycle. A handoff copies a candidate, aligned to its lag, into the inactive
// half in the free slots, and the engine switches to that half at a period
// start. Each step we also read the next step's taps for the engine, and AHB
// accesses take whatever slots are left.
module ric_replica_store #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [2:0]           slot,
  input  logic [10:0]          n,
  input  logic [5:0]           period_index,
  output logic [15:0]          sign_pairs,

  // Handoff requests
  input  logic                 decision,
  input  logic                 decision_detected,
  input  logic [2:0]           decision_candidate,
  input  logic [10:0]          decision_lag,
  input  logic [3:0]           decision_move_hits,
  input  logic                 force_go,
  input  logic [2:0]           force_candidate,
  input  logic [10:0]          force_lag,

  // Status
  output logic                 ref_valid,
  output logic                 copy_busy,
  output logic                 switch_pending,
  output logic                 request_held,
  output logic                 active_half,
  output logic [2:0]           active_candidate,
  output logic [10:0]          active_lag,
  output logic [15:0]          copies,
  output logic [15:0]          switches,
  output logic                 target_valid,
  output logic [2:0]           target_candidate,
  output logic [10:0]          target_lag,

  // AHB memory port
  input  logic                 store_req,
  input  logic                 store_write,
  input  logic [13:0]          store_addr,
  input  logic [31:0]          store_wdata,
  output logic                 store_done,
  output logic [31:0]          store_rdata,

  // Engine reference feed
  output logic                 la_ref_valid,
  output logic                 la_half,
  output logic [TAPS*16-1:0]   la_x,
  output logic [4:0]           la_norm
);

  localparam int LEAD = (TAPS - 1) / 2;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    FETCH,
    MERGE,
    WRITE
  } access_t;

  // Sign feed
  logic [17:0] cycle_quad;
  logic [17:0] near_quad;
  logic [17:0] far_quad;
  logic [8:0] near_word;
  logic [7:0] far_address;
  logic want_odd;
  logic [7:0] sign_address;
  logic even_stage_clock;
  logic odd_stage_clock;
  logic [7:0] even_stage [8];
  logic [7:0] odd_stage [8];
  logic stage_odd;

  // Handoff
  logic [10:0] lag_distance;
  logic same_candidate;
  logic detection_new;
  logic detection_step;
  logic step_up;
  logic move_up;
  logic [3:0] move_count;
  logic [3:0] move_count_next;
  logic detection_moved;
  logic request;
  logic [2:0] request_candidate;
  logic [10:0] request_lag;
  logic [3:0] restart_count;
  logic handoff_busy;
  logic start_held;
  logic start_new;
  logic start;
  logic [2:0] held_candidate;
  logic [10:0] held_lag;
  logic [10:0] elapsed;
  logic armed;
  logic switch_now;

  // Copy
  logic copy_active;
  logic [9:0] copy_count;
  logic [2:0] copy_source;
  logic [10:0] copy_lag;
  logic [1:0] copy_shift;
  logic [10:0] start_offset;
  logic copy_half;
  logic [8:0] copy_word;
  logic copy_parity;
  logic copy_read;
  logic fetch_valid;
  logic [9:0] fetch_index;
  logic arrive_valid;
  logic [9:0] arrive_index;
  logic [63:0] previous_word;
  logic dest_valid;
  logic [8:0] dest_word;
  logic [63:0] dest_data;
  logic copy_end;

  // AHB access
  access_t access;
  logic access_write;
  logic access_reference;
  logic [2:0] access_select;
  logic [8:0] access_word;
  logic access_part;
  logic [31:0] access_wdata;
  logic [63:0] access_entry;
  logic access_free;
  logic access_issue;

  // Macros
  logic read_reference;
  logic [2:0] read_select;
  logic read_parity;
  logic [63:0] read_data;
  logic candidate_ce [8][2];
  logic candidate_we [8][2];
  logic [7:0] candidate_addr [8][2];
  logic [63:0] candidate_rdata [8][2];
  logic half_ce [2][2];
  logic half_we [2][2];
  logic [7:0] half_addr [2][2];
  logic [63:0] half_rdata [2][2];

  // Engine feed
  logic switch_near;
  logic engine_half;
  logic [10:0] feed_step;
  logic [8:0] feed_word;
  logic [7:0] engine_addr [2];
  logic [1:0] feed_lane;
  logic feed_current_odd;
  logic feed_half;
  logic feed_valid;
  logic tap_clock;
  logic [127:0] tap_window;
  logic [15:0] taps [TAPS];
  logic [15:0] squares [TAPS];
  logic [17:0] power_next;
  logic [17:0] power;
  logic [17:0] power_minus_one;
  logic [4:0] norm;
  logic feed_clock;

  // Sign addresses
  // Replay position x runs 16 cycles behind the time base, and replay J
  // since reset takes sign k - 4J at position k, from word (k >> 2) - J.
  // The read in slot 6 fetches the even one of the words at positions x + 2
  // and x + 6, the read in slot 2 the odd one. We compute the address in
  // slots 5 and 1, where those positions are 3 and 2 groups of four behind
  // the cycle count.
  assign cycle_quad = {period_index, n, slot[2]};
  assign near_quad = cycle_quad - 18'd3;
  assign far_quad = cycle_quad - 18'd2;
  assign near_word = near_quad[8:0] - near_quad[17:9];
  assign far_address = 8'((far_quad[8:0] - far_quad[17:9]) >> 1);
  assign want_odd = !slot[2];

  always_ff @(posedge clk) begin
    sign_address <= near_word[0] == want_odd ? near_word[8:1] : far_address;
  end

  // Sign staging
  // The even word is used in slots 0 to 7 after its read, the odd word in
  // slots 4 to 3, so the one whose parity a position needs is always there.
  ric_clock_gate u_even_stage_gate (
    .clk(clk),
    .enable(slot == 3'd7),
    .scan_en(scan_en),
    .gclk(even_stage_clock)
  );

  ric_clock_gate u_odd_stage_gate (
    .clk(clk),
    .enable(slot == 3'd3),
    .scan_en(scan_en),
    .gclk(odd_stage_clock)
  );

  function automatic logic [7:0] sign_bits(input logic [63:0] word);
    for (int l = 0; l < 4; l++) begin
      sign_bits[2 * l] = word[16 * l + 7];
      sign_bits[2 * l + 1] = word[16 * l + 15];
    end
  endfunction

  always_ff @(posedge even_stage_clock) begin
    for (int c = 0; c < 8; c++) begin
      even_stage[c] <= sign_bits(candidate_rdata[c][0]);
    end
  end

  always_ff @(posedge odd_stage_clock) begin
    for (int c = 0; c < 8; c++) begin
      odd_stage[c] <= sign_bits(candidate_rdata[c][1]);
    end
  end

  // Sign pairs
  // The word of position x has the parity of bit 2 of x plus that of the
  // replay count, which is bit 8 of n - 2.
  assign stage_odd = slot[2] ^ n[8] ^ (n[7:1] == 7'd0);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      sign_pairs[2 * c +: 2] <= stage_odd ? odd_stage[c][2 * slot[1:0] +: 2] : even_stage[c][2 * slot[1:0] +: 2];
    end
  end

  // Handoff requests
  // A detection requests a handoff when it names a new candidate or a lag
  // more than one sample from the target, or when at least MOVE_HITS
  // consecutive detections have been one sample to the same side. MOVE_HITS
  // is the decision's copy, which the tracker took with the other DETECT
  // fields. The count is compared with "at least", since software may lower
  // the field or turn it on after the count has passed it. A force in the
  // same cycle wins.
  assign lag_distance = decision_lag - target_lag;
  assign same_candidate = target_valid && decision_candidate == target_candidate;
  assign step_up = lag_distance == 11'd1;
  assign detection_step = decision && decision_detected && same_candidate && (step_up || lag_distance == 11'h7FF);
  assign detection_new = decision && decision_detected && !same_candidate
                      || decision && decision_detected && same_candidate && lag_distance != 11'd0 && !detection_step;
  assign move_count_next = move_count != 4'd0 && move_up == step_up ? move_count + 4'(move_count != 4'd15) : 4'd1;
  assign detection_moved = detection_step && decision_move_hits != 4'd0 && move_count_next >= decision_move_hits;
  assign request = force_go || detection_new || detection_moved;
  assign request_candidate = force_go ? force_candidate : decision_candidate;
  assign request_lag = force_go ? force_lag : decision_lag;

  always_ff @(posedge clk) begin
    if (rst) begin
      move_count <= '0;
      move_up <= 1'b0;
    end else if (request || decision && !detection_step) begin
      move_count <= '0;
    end else if (detection_step) begin
      move_count <= move_count_next;
      move_up <= step_up;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid <= 1'b0;
      target_candidate <= '0;
      target_lag <= '0;
    end else if (request) begin
      target_valid <= 1'b1;
      target_candidate <= request_candidate;
      target_lag <= request_lag;
    end
  end

  // One handoff at a time
  // A request that finds a copy, a pending switch or a held request waiting
  // to start is held, and replaces any held one. The held request starts
  // eight cycles after the switch, and a request in that same cycle is held
  // behind it. A request in the switch cycle itself is held, since the switch
  // is still pending in it, and loads the restart count like one held before.
  assign handoff_busy = copy_active || switch_pending || restart_count != 4'd0;
  assign start_held = restart_count == 4'd1;
  assign start_new = request && !handoff_busy;
  assign start = start_new || start_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_held <= 1'b0;
      restart_count <= '0;
    end else begin
      if (request && !start_new) begin
        request_held <= 1'b1;
      end else if (start_held) begin
        request_held <= 1'b0;
      end
      if (switch_now && (request_held || request)) begin
        restart_count <= 4'd8;
      end else if (restart_count != 4'd0) begin
        restart_count <= restart_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && !start_new) begin
      held_candidate <= request_candidate;
      held_lag <= request_lag;
    end
  end

  // Switch
  // The switch comes in the first cycle of a period at least 1,024 cycles
  // after the copy started. We decide it nine cycles early, in the last
  // cycle of step 2046, so the taps of step 0 can come from the new half.
  assign switch_now = armed && n == 11'd0 && slot == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= '0;
      armed <= 1'b0;
    end else begin
      if (start) begin
        elapsed <= 11'd1;
      end else if (elapsed != 11'd0 && !elapsed[10]) begin
        elapsed <= elapsed + 11'd1;
      end
      if (n == 11'd2046 && slot == 3'd7) begin
        armed <= (copy_active || switch_pending) && elapsed >= 11'd1015;
      end else if (switch_now) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_valid <= 1'b0;
      active_half <= 1'b0;
      active_candidate <= '0;
      active_lag <= '0;
      switch_pending <= 1'b0;
      copies <= '0;
      switches <= '0;
    end else begin
      if (copy_end) begin
        switch_pending <= 1'b1;
      end else if (switch_now) begin
        switch_pending <= 1'b0;
      end
      if (switch_now) begin
        ref_valid <= 1'b1;
        active_half <= !active_half;
        active_candidate <= copy_source;
        active_lag <= copy_lag;
        switches <= switches + 16'd1;
      end
      if (start) begin
        copies <= copies + 16'd1;
      end
    end
  end

  // Copy
  // Destination word w is built from source words w + offset / 4 and the
  // next one, so the copy reads 513 words, alternating between the macros,
  // and waits a cycle when the correlator owns the macro it needs.
  assign copy_parity = copy_word[0];
  assign copy_read = copy_active && copy_count <= 10'd512 && slot != (copy_parity ? 3'd2 : 3'd6);
  assign copy_end = dest_valid && dest_word == 9'd511;
  assign start_offset = 11'(LEAD) - (start_held ? held_lag : request_lag);

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_active <= 1'b0;
      copy_count <= '0;
      copy_half <= 1'b0;
    end else if (start) begin
      copy_active <= 1'b1;
      copy_count <= '0;
      copy_half <= !active_half;
    end else begin
      if (copy_read) begin
        copy_count <= copy_count + 10'd1;
      end
      if (copy_end) begin
        copy_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      copy_source <= start_held ? held_candidate : request_candidate;
      copy_lag <= start_held ? held_lag : request_lag;
      copy_shift <= start_offset[1:0];
      copy_word <= start_offset[10:2];
    end else if (copy_read) begin
      copy_word <= copy_word + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
      dest_valid <= 1'b0;
    end else begin
      fetch_valid <= copy_read;
      arrive_valid <= fetch_valid;
      dest_valid <= arrive_valid && arrive_index != 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= copy_count;
    arrive_index <= fetch_index;
    if (arrive_valid) begin
      previous_word <= read_data;
      dest_word <= 9'(arrive_index - 10'd1);
      dest_data <= 64'({read_data, previous_word} >> (16 * copy_shift));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && copy_active) begin
      assert (elapsed <= 11'd720);
    end
    if (!rst && switch_now) begin
      assert (!copy_active);
    end
  end

  // AHB access
  // A read also needs the read data path, which the copy uses whenever it reads.
  always_comb begin
    if (access_reference) begin
      access_free = !(slot == 3'd0 && engine_half == access_select[0])
                 && !(dest_valid && copy_half == access_select[0] && dest_word[0] == access_word[0]);
    end else begin
      access_free = slot != (access_word[0] ? 3'd2 : 3'd6)
                 && !(copy_read && copy_source == access_select && copy_parity == access_word[0]);
    end
  end

  assign access_issue = access == READ && access_free && !copy_read || access == WRITE && access_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= IDLE;
      store_done <= 1'b0;
    end else begin
      store_done <= 1'b0;
      case (access)
        IDLE: begin
          if (store_req) begin
            access <= READ;
          end
        end
        READ: begin
          if (access_issue) begin
            access <= FETCH;
          end
        end
        FETCH: begin
          access <= MERGE;
        end
        MERGE: begin
          if (access_write) begin
            access <= WRITE;
          end else begin
            access <= IDLE;
            store_done <= 1'b1;
          end
        end
        default: begin
          if (access_issue) begin
            access <= IDLE;
            store_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (store_req) begin
      access_write <= store_write;
      access_reference <= store_addr[13];
      access_select <= store_addr[12:10];
      access_word <= store_addr[9:1];
      access_part <= store_addr[0];
      access_wdata <= store_wdata;
    end
    if (access == MERGE) begin
      access_entry <= access_part ? {access_wdata, read_data[31:0]} : {read_data[63:32], access_wdata};
      store_rdata <= access_part ? read_data[63:32] : read_data[31:0];
    end
  end

  // Read data path, shared by the copy and AHB reads
  always_ff @(posedge clk) begin
    if (copy_read) begin
      read_reference <= 1'b0;
      read_select <= copy_source;
      read_parity <= copy_parity;
    end else if (access_issue) begin
      read_reference <= access_reference;
      read_select <= access_select;
      read_parity <= access_word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_reference) begin
      read_data <= half_rdata[read_select[0]][read_parity];
    end else begin
      read_data <= candidate_rdata[read_select][read_parity];
    end
  end

  // Candidate slices
  for (genvar c = 0; c < 8; c++) begin : g_slice

    for (genvar p = 0; p < 2; p++) begin : g_port
      logic correlator;
      logic copy;
      logic ahb;

      assign correlator = slot == (p == 1 ? 3'd2 : 3'd6);
      assign copy = copy_read && copy_source == 3'(c) && copy_parity == 1'(p);
      assign ahb = access_issue && !access_reference && access_select == 3'(c) && access_word[0] == 1'(p);
      assign candidate_ce[c][p] = !rst && (correlator || copy || ahb);
      assign candidate_we[c][p] = !rst && ahb && access == WRITE;
      assign candidate_addr[c][p] = correlator ? sign_address : copy ? copy_word[8:1] : access_word[8:1];
    end

    ric_sram_256x64 u_even (
      .clk(clk),
      .ce(candidate_ce[c][0]),
      .we(candidate_we[c][0]),
      .addr(candidate_addr[c][0]),
      .wdata(access_entry),
      .rdata(candidate_rdata[c][0])
    );

    ric_sram_256x64 u_odd (
      .clk(clk),
      .ce(candidate_ce[c][1]),
      .we(candidate_we[c][1]),
      .addr(candidate_addr[c][1]),
      .wdata(access_entry),
      .rdata(candidate_rdata[c][1])
    );

  end

  // Reference halves
  for (genvar h = 0; h < 2; h++) begin : g_half

    for (genvar p = 0; p < 2; p++) begin : g_port
      logic engine;
      logic copy;
      logic ahb;

      assign engine = slot == 3'd0 && engine_half == 1'(h);
      assign copy = dest_valid && copy_half == 1'(h) && dest_word[0] == 1'(p);
      assign ahb = access_issue && access_reference && access_select[0] == 1'(h) && access_word[0] == 1'(p);
      assign half_ce[h][p] = !rst && (engine || copy || ahb);
      assign half_we[h][p] = !rst && copy;
      assign half_addr[h][p] = engine ? engine_addr[p] : copy ? dest_word[8:1] : access_word[8:1];
    end

    ric_sram_256x64 u_even (
      .clk(clk),
      .ce(half_ce[h][0]),
      .we(half_we[h][0]),
      .addr(half_addr[h][0]),
      .wdata(dest_data),
      .rdata(half_rdata[h][0])
    );

    ric_sram_256x64 u_odd (
      .clk(clk),
      .ce(half_ce[h][1]),
      .we(half_we[h][1]),
      .addr(half_addr[h][1]),
      .wdata(dest_data),
      .rdata(half_rdata[h][1])
    );

  end

  // Engine reads
  // In slot 0 of step n we read the two words that hold the taps of step
  // n + 1, one from each macro, from the half that step n + 1 will use. The
  // new half is already read in step 2047 before the switch, and in step 0,
  // the switch cycle itself, where active_half has not flipped yet.
  assign switch_near = armed && (n == 11'd2047 || n == 11'd0);
  assign engine_half = switch_near ? !active_half : active_half;
  assign feed_step = n + 11'd1;
  assign feed_word = feed_step[10:2];
  assign engine_addr[0] = feed_word[8:1];
  assign engine_addr[1] = feed_word[0] ? feed_word[8:1] : feed_word[8:1] - 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_half <= 1'b0;
      feed_valid <= 1'b0;
    end else if (slot == 3'd0) begin
      feed_half <= engine_half;
      feed_valid <= ref_valid || switch_near;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 3'd0) begin
      feed_lane <= feed_step[1:0];
      feed_current_odd <= feed_word[0];
    end
  end

  // Tap window, samples 4w - 4 to 4w + 3
  ric_clock_gate u_tap_gate (
    .clk(clk),
    .enable(slot == 3'd1),
    .scan_en(scan_en),
    .gclk(tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    if (feed_current_odd) begin
      tap_window <= {half_rdata[feed_half][1], half_rdata[feed_half][0]};
    end else begin
      tap_window <= {half_rdata[feed_half][0], half_rdata[feed_half][1]};
    end
  end

  // Taps and their power
  // These stages settle by slot 5 and need no enable.
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      taps[k] <= tap_window[16 * (4 + int'(feed_lane) - k) +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      squares[k] <= 16'(signed'(taps[k][7:0]) * signed'(taps[k][7:0]))
                  + 16'(signed'(taps[k][15:8]) * signed'(taps[k][15:8]));
    end
  end

  always_comb begin
    power_next = '0;
    for (int k = 0; k < TAPS; k++) begin
      power_next = power_next + 18'(squares[k]);
    end
  end

  always_ff @(posedge clk) begin
    power <= power_next;
  end

  // NORM is the bit length of P - 1, which is ceil(log2(P)) for P > 1.
  always_comb begin
    norm = '0;
    for (int b = 0; b < 18; b++) begin
      if (power_minus_one[b]) begin
        norm = 5'(b + 1);
      end
    end
  end

  assign power_minus_one = power == 18'd0 ? '0 : power - 18'd1;

  // Feed registers, which change in slot 6
  ric_clock_gate u_feed_gate (
    .clk(clk),
    .enable(slot == 3'd5),
    .scan_en(scan_en),
    .gclk(feed_clock)
  );

  always_ff @(posedge feed_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      la_x[16 * k +: 16] <= feed_valid ? taps[k] : '0;
    end
    la_norm <= feed_valid ? norm : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      la_ref_valid <= 1'b0;
      la_half <= 1'b0;
    end else if (slot == 3'd5) begin
      la_ref_valid <= feed_valid;
      la_half <= feed_half;
    end
  end

  assign copy_busy = copy_active;

endmodule
