// Sweep control, per-candidate peaks, the 32-sweep history and the decision.
// At every period start we advance the sweep and give the capture the replay
// offset of the coming period. Each replay's 32 results arrive as a burst,
// and we keep the best magnitude and lag of every candidate. After a sweep's
// last burst we write the bests into the history, read back all 256 entries
// to count hits, pick the winner, and publish it in step 512.
module ric_peak_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  slot,
  input  logic [10:0] n,
  input  logic        period_parity,
  input  logic [10:0] lag_start,
  input  logic [5:0]  sweep_periods,
  input  logic [19:0] detect_threshold,
  input  logic [5:0]  detect_hits,
  input  logic [3:0]  move_hits,
  input  logic        result_valid,
  input  logic [19:0] result_i,
  input  logic [19:0] result_q,
  input  logic        hist_req,
  input  logic        hist_write,
  input  logic [7:0]  hist_addr,
  input  logic [31:0] hist_wdata,
  output logic        hist_done,
  output logic [31:0] hist_rdata,
  output logic [5:0]  period_index,
  output logic [10:0] replay_offset,
  output logic        decision,
  output logic        decision_detected,
  output logic [2:0]  decision_candidate,
  output logic [10:0] decision_lag,
  output logic [3:0]  decision_move_hits,
  output logic        detected,
  output logic [2:0]  detection_candidate,
  output logic [10:0] detection_lag,
  output logic [5:0]  sweeps
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    COUNT,
    SELECT,
    READY
  } phase_t;

  logic parity_seen;
  logic period_start;
  logic sweep_begins;
  logic [10:0] sweep_start;
  logic [6:0] sweep_length;
  logic [6:0] sweep_step;
  logic [10:0] start_next;
  logic [6:0] length_next;
  logic [6:0] step_next;
  logic last_next;
  logic current_counted;
  logic current_first;
  logic current_last;
  logic [10:0] current_base;
  logic previous_counted;
  logic previous_last;
  logic [10:0] previous_base;

  logic [4:0] burst_count;
  logic burst_start;
  logic from_previous;
  logic [2:0] burst_replay;
  logic burst_counted;
  logic burst_first;
  logic burst_last;
  logic [10:0] burst_base;
  logic input_valid;
  logic [4:0] input_index;
  logic [19:0] input_i;
  logic [19:0] input_q;
  logic absolute_valid;
  logic [4:0] absolute_index;
  logic [19:0] absolute_i;
  logic [19:0] absolute_q;
  logic peak_valid;
  logic [4:0] peak_index;
  logic [2:0] peak_candidate;
  logic peak_first;
  logic [10:0] peak_lag;
  logic [19:0] peak_magnitude;
  logic sweep_end;
  logic best_clock;
  logic [19:0] best_magnitude [8];
  logic [10:0] best_lag [8];

  phase_t phase;
  logic [19:0] decision_threshold;
  logic [5:0] decision_hits;
  logic own_slot;
  logic [7:0] step_count;
  logic [4:0] row;
  logic [5:0] count;
  logic [5:0] count_next;
  logic [4:0] age;
  logic read_valid;
  logic [2:0] read_candidate;
  logic read_counted;
  logic compare_valid;
  logic [2:0] compare_candidate;
  logic compare_counted;
  logic [30:0] compare_entry;
  logic [10:0] distance;
  logic hit;
  logic [5:0] hits [8];
  logic winner_found;
  logic [2:0] winner;
  logic qualified;

  logic ahb_pending;
  logic ahb_write;
  logic [7:0] ahb_addr;
  logic [31:0] ahb_wdata;
  logic ahb_go;
  logic ahb_issued;
  logic history_ce;
  logic history_we;
  logic [7:0] history_addr;
  logic [31:0] history_wdata;
  logic [31:0] history_rdata;

  // Period start
  // The time base toggles the parity when n wraps, so a change marks the
  // first cycle of a period. Period 0 after reset has no such cycle.
  assign period_start = period_parity != parity_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_seen <= 1'b0;
      period_index <= '0;
    end else begin
      parity_seen <= period_parity;
      if (period_start) begin
        period_index <= period_index + 6'd1;
      end
    end
  end

  // Sweep control
  // LAG_START and SWEEP_PERIODS are taken in the first cycle of a sweep's
  // first period. The first sweep starts with period 1.
  assign start_next = sweep_begins ? lag_start : sweep_start;
  assign length_next = !sweep_begins ? sweep_length : sweep_periods == 6'd0 ? 7'd64 : {1'b0, sweep_periods};
  assign step_next = sweep_begins ? '0 : sweep_step + 7'd1;
  assign last_next = step_next == length_next - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_begins <= 1'b1;
      sweep_length <= 7'd1;
      sweep_step <= '0;
      current_counted <= 1'b0;
      current_first <= 1'b0;
      current_last <= 1'b0;
      previous_counted <= 1'b0;
      previous_last <= 1'b0;
    end else if (period_start) begin
      sweep_begins <= last_next;
      sweep_length <= length_next;
      sweep_step <= step_next;
      current_counted <= 1'b1;
      current_first <= sweep_begins;
      current_last <= last_next;
      previous_counted <= current_counted;
      previous_last <= current_last;
    end
  end

  always_ff @(posedge clk) begin
    if (period_start) begin
      sweep_start <= start_next;
      current_base <= start_next + {step_next[5:0], 5'd0};
      previous_base <= current_base;
    end
  end

  // Replay offset of the period
  // The sign sequence moves back one word with every replay since reset, so
  // the window offset makes up 32 samples per period.
  always_ff @(posedge clk) begin
    replay_offset <= current_base - {period_index, 5'd0};
  end

  // Bursts
  // A burst of replay j arrives in step 256 * (j + 1) + 2, so the one of the
  // last replay falls into the next period and uses the previous context.
  assign burst_start = result_valid && burst_count == 5'd0;
  assign from_previous = n[10:8] == 3'd0;
  assign burst_replay = n[10:8] - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_count <= '0;
      burst_counted <= 1'b0;
      burst_first <= 1'b0;
      burst_last <= 1'b0;
    end else begin
      if (result_valid) begin
        burst_count <= burst_count + 5'd1;
      end
      if (burst_start) begin
        burst_counted <= from_previous ? previous_counted : current_counted;
        burst_first <= !from_previous && current_first && burst_replay == 3'd0;
        burst_last <= from_previous && previous_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      burst_base <= (from_previous ? previous_base : current_base) + {6'd0, burst_replay, 2'd0};
    end
  end

  // Magnitudes
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      absolute_valid <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      input_valid <= result_valid;
      absolute_valid <= input_valid;
      peak_valid <= absolute_valid && burst_counted;
    end
  end

  always_ff @(posedge clk) begin
    input_index <= burst_count;
    input_i <= result_i;
    input_q <= result_q;
    absolute_index <= input_index;
    absolute_i <= input_i[19] ? -input_i : input_i;
    absolute_q <= input_q[19] ? -input_q : input_q;
    peak_index <= absolute_index;
    peak_candidate <= 3'd7 - absolute_index[4:2];
    peak_first <= burst_first && absolute_index[1:0] == 2'd0;
    peak_lag <= burst_base + {9'd0, absolute_index[1:0]};
    peak_magnitude <= absolute_i + absolute_q;
  end

  // Best of the sweep
  ric_clock_gate u_best_gate (
    .clk(clk),
    .enable(peak_valid),
    .scan_en(scan_en),
    .gclk(best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (peak_first || peak_magnitude > best_magnitude[peak_candidate]) begin
      best_magnitude[peak_candidate] <= peak_magnitude;
      best_lag[peak_candidate] <= peak_lag;
    end
  end

  assign sweep_end = peak_valid && burst_last && peak_index == 5'd31;

  // History and decision
  // Our own accesses use slots 0 to 6, and slot 7 is left to AHB.
  assign own_slot = slot != 3'd7;
  assign count_next = count + 6'(count != 6'd32);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      step_count <= '0;
      row <= '0;
      count <= '0;
      winner_found <= 1'b0;
      winner <= '0;
      decision_detected <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          step_count <= '0;
          if (sweep_end) begin
            phase <= WRITE;
          end
        end
        WRITE: begin
          if (own_slot) begin
            step_count <= step_count + 8'd1;
            if (step_count == 8'd7) begin
              phase <= READ;
              step_count <= '0;
              count <= count_next;
            end
          end
        end
        READ: begin
          if (own_slot) begin
            step_count <= step_count + 8'd1;
            if (step_count == 8'd255) begin
              phase <= COUNT;
            end
          end
        end
        COUNT: begin
          // Two cycles drain the compare pipeline.
          step_count <= step_count + 8'd1;
          winner_found <= 1'b0;
          if (step_count == 8'd1) begin
            phase <= SELECT;
            step_count <= '0;
          end
        end
        SELECT: begin
          step_count <= step_count + 8'd1;
          if (qualified && (!winner_found || best_magnitude[step_count[2:0]] > best_magnitude[winner])) begin
            winner_found <= 1'b1;
            winner <= step_count[2:0];
          end
          if (step_count == 8'd8) begin
            phase <= READY;
            row <= row + 5'd1;
            decision_detected <= winner_found;
          end
        end
        default: begin
          if (decision) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Detection fields of the decision
  // DETECT may be written at any time, so the decision takes one copy of its
  // three fields when the tracker starts on the sweep's row, and the hit
  // count, the selection and the move rule use only that copy. A write then
  // applies to all of a decision or to none of it.
  always_ff @(posedge clk) begin
    if (phase == IDLE && sweep_end) begin
      decision_threshold <= detect_threshold;
      decision_hits <= detect_hits;
      decision_move_hits <= move_hits;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SELECT && step_count == 8'd8) begin
      decision_candidate <= winner_found ? winner : 3'd0;
      decision_lag <= winner_found ? best_lag[winner] : 11'd0;
    end
  end

  // The SELECT phase runs nine cycles, the last one only to publish.
  assign qualified = step_count[3] == 1'b0
                  && best_magnitude[step_count[2:0]] > decision_threshold
                  && hits[step_count[2:0]] >= decision_hits;

  // Decision, in the first cycle of step 512
  assign decision = phase == READY && n == 11'd512;

  always_ff @(posedge clk) begin
    if (!rst && n == 11'd512) begin
      assert (phase == IDLE || phase == READY);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      detected <= 1'b0;
      detection_candidate <= '0;
      detection_lag <= '0;
      sweeps <= '0;
    end else if (decision) begin
      detected <= decision_detected;
      detection_candidate <= decision_candidate;
      detection_lag <= decision_lag;
      sweeps <= count;
    end
  end

  // Hit counting
  // Entry 8 * r + c is read for every row r. A row counts when it is one of
  // the newest count rows, so stale rows from before the reset never do.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid <= phase == READ && own_slot;
      compare_valid <= read_valid;
    end
  end

  assign age = row - step_count[7:3];

  always_ff @(posedge clk) begin
    read_candidate <= step_count[2:0];
    read_counted <= {1'b0, age} < count;
    compare_candidate <= read_candidate;
    compare_counted <= read_counted;
    compare_entry <= history_rdata[30:0];
  end

  assign distance = compare_entry[30:20] - best_lag[compare_candidate];
  assign hit = compare_counted
            && compare_entry[19:0] > decision_threshold
            && (distance == 11'd0 || distance == 11'd1 || distance == 11'h7FF);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (phase == WRITE) begin
        hits[c] <= '0;
      end else if (compare_valid && hit && compare_candidate == 3'(c)) begin
        hits[c] <= hits[c] + 6'd1;
      end
    end
  end

  // AHB access in slot 7
  assign ahb_go = ahb_pending && slot == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_pending <= 1'b0;
      ahb_issued <= 1'b0;
      hist_done <= 1'b0;
    end else begin
      if (hist_req) begin
        ahb_pending <= 1'b1;
      end else if (ahb_go) begin
        ahb_pending <= 1'b0;
      end
      ahb_issued <= ahb_go;
      hist_done <= ahb_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_req) begin
      ahb_write <= hist_write;
      ahb_addr <= hist_addr;
      ahb_wdata <= hist_wdata;
    end
    if (ahb_issued && !ahb_write) begin
      hist_rdata <= history_rdata;
    end
  end

  // History macro
  always_comb begin
    history_ce = 1'b0;
    history_we = 1'b0;
    history_addr = {row, step_count[2:0]};
    history_wdata = {1'b0, best_lag[step_count[2:0]], best_magnitude[step_count[2:0]]};
    if (ahb_go) begin
      history_ce = 1'b1;
      history_we = ahb_write;
      history_addr = ahb_addr;
      history_wdata = ahb_wdata;
    end else if (phase == WRITE && own_slot) begin
      history_ce = 1'b1;
      history_we = 1'b1;
    end else if (phase == READ && own_slot) begin
      history_ce = 1'b1;
      history_addr = step_count;
    end
    history_ce = history_ce && !rst;
    history_we = history_we && !rst;
  end

  ric_sram_256x32 u_history (
    .clk(clk),
    .ce(history_ce),
    .we(history_we),
    .addr(history_addr),
    .wdata(history_wdata),
    .rdata(history_rdata)
  );

endmodule
