// Core side of the AHB handshake, the register file and the memory windows.
// A request from the bridge is taken into local registers, then served from
// the register file or passed to the history or the store, and answered by
// raising ack with the response held until the request falls. A register
// read takes its word in one cycle and answers in the next, since the fields
// lie across the whole block. After a reset
// we take no request until the request line has been seen low, so one raised
// before the reset never runs twice.
module ric_registers #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Handshake with the bridge
  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,
  output logic        core_in_reset,

  // Register fields
  output logic        enable,
  output logic [3:0]  mu_shift,
  output logic [3:0]  capture_shift,
  output logic [10:0] lag_start,
  output logic [5:0]  sweep_periods,
  output logic [19:0] detect_threshold,
  output logic [5:0]  detect_hits,
  output logic [3:0]  move_hits,
  output logic        force_go,
  output logic [2:0]  force_candidate,
  output logic [10:0] force_lag,
  output logic [2:0]  rb_antenna,
  output logic [2:0]  rb_tap,

  // Status
  input  logic        ref_valid,
  input  logic        copy_busy,
  input  logic        switch_pending,
  input  logic        request_held,
  input  logic        running,
  input  logic        active_half,
  input  logic [2:0]  active_candidate,
  input  logic [10:0] active_lag,
  input  logic        detected,
  input  logic [2:0]  detection_candidate,
  input  logic [10:0] detection_lag,
  input  logic [5:0]  sweeps,
  input  logic [15:0] copies,
  input  logic [15:0] switches,
  input  logic        target_valid,
  input  logic [2:0]  target_candidate,
  input  logic [10:0] target_lag,
  input  logic        order_error,
  input  logic [25:0] rb_weight_i,
  input  logic [25:0] rb_weight_q,

  // History window
  output logic        hist_req,
  output logic        hist_write,
  output logic [7:0]  hist_addr,
  output logic [31:0] hist_wdata,
  input  logic        hist_done,
  input  logic [31:0] hist_rdata,

  // Store and reference windows
  output logic        store_req,
  output logic        store_write,
  output logic [13:0] store_addr,
  output logic [31:0] store_wdata,
  input  logic        store_done,
  input  logic [31:0] store_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MEMORY,
    RELEASE
  } state_t;

  state_t state;
  logic req_seen;
  logic take;
  logic withdrawn;
  logic finish;
  logic dropped;
  logic command_clock;
  logic response_clock;
  logic step_clock;
  logic sweep_clock;
  logic detect_clock;
  logic force_clock;
  logic select_clock;
  logic command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic register_window;
  logic history_window;
  logic reference_window;
  logic store_window;
  logic refused;
  logic [13:0] register_write;
  logic [31:0] register_rdata;
  logic [31:0] register_word;
  logic order_flag;
  logic tap_present;

  // Request synchronizer
  // Not reset: it keeps following the bridge through our reset, so the
  // release state below sees the true request line.
  ric_synchronizer u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(req),
    .q(req_seen)
  );

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // Handshake
  // A request seen low while we serve it was dropped by an AHB reset. We
  // finish its access but do not acknowledge it, because the bridge may
  // already hold its next request up.
  assign take = state == IDLE && req_seen;
  assign dropped = withdrawn || !req_seen;
  assign finish = (state == EXECUTE && ((register_window && command_write) || refused))
               || (state == MEMORY && (register_window || hist_done || store_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RELEASE;
      ack <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= EXECUTE;
          end
          withdrawn <= 1'b0;
        end
        EXECUTE, MEMORY: begin
          if (finish && dropped) begin
            state <= IDLE;
          end else if (finish) begin
            state <= RELEASE;
            ack <= 1'b1;
          end else begin
            state <= MEMORY;
          end
          withdrawn <= dropped;
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Command, taken from the bridge when the request is seen
  ric_clock_gate u_command_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_write <= req_write;
    command_addr <= req_addr;
    command_wdata <= req_wdata;
  end

  // Window decode
  // The bridge has already refused addresses outside the windows, so one or
  // two bits tell the windows apart. A write to the reference halves is
  // refused here as well, to keep the ping-pong halves safe on their own.
  assign store_window = command_addr[15];
  assign reference_window = command_addr[15:14] == 2'b01;
  assign history_window = command_addr[15:13] == 3'b001;
  assign register_window = command_addr[15:13] == 3'b000;
  assign refused = reference_window && command_write;

  // Memory requests
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_req <= 1'b0;
      store_req <= 1'b0;
    end else begin
      hist_req <= state == EXECUTE && history_window;
      store_req <= state == EXECUTE && (store_window || (reference_window && !command_write));
    end
  end

  assign hist_write = command_write;
  assign hist_addr = command_addr[9:2];
  assign hist_wdata = command_wdata;

  assign store_write = command_write;
  assign store_addr = {reference_window, store_window ? command_addr[14:12] : {2'b00, command_addr[12]}, command_addr[11:2]};
  assign store_wdata = command_wdata;

  // Register writes, one strobe per word offset
  always_comb begin
    register_write = '0;
    if (state == EXECUTE && register_window && command_write) begin
      register_write[command_addr[5:2]] = 1'b1;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (register_write[1]) begin
      enable <= command_wdata[0];
    end
  end

  // STEP
  ric_clock_gate u_step_gate (
    .clk(clk),
    .enable(register_write[2] || rst),
    .scan_en(scan_en),
    .gclk(step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (rst) begin
      mu_shift <= 4'd2;
      capture_shift <= 4'd3;
    end else begin
      mu_shift <= command_wdata[3:0];
      capture_shift <= command_wdata[11:8];
    end
  end

  // SWEEP
  ric_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(register_write[3] || rst),
    .scan_en(scan_en),
    .gclk(sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (rst) begin
      lag_start <= '0;
      sweep_periods <= '0;
    end else begin
      lag_start <= command_wdata[10:0];
      sweep_periods <= command_wdata[21:16];
    end
  end

  // DETECT
  ric_clock_gate u_detect_gate (
    .clk(clk),
    .enable(register_write[4] || rst),
    .scan_en(scan_en),
    .gclk(detect_clock)
  );

  always_ff @(posedge detect_clock) begin
    if (rst) begin
      detect_threshold <= 20'h40000;
      detect_hits <= 6'd3;
      move_hits <= 4'd3;
    end else begin
      detect_threshold <= command_wdata[19:0];
      detect_hits <= command_wdata[25:20];
      move_hits <= command_wdata[29:26];
    end
  end

  // FORCE
  ric_clock_gate u_force_gate (
    .clk(clk),
    .enable(register_write[5] || rst),
    .scan_en(scan_en),
    .gclk(force_clock)
  );

  always_ff @(posedge force_clock) begin
    if (rst) begin
      force_candidate <= '0;
      force_lag <= '0;
    end else begin
      force_candidate <= command_wdata[2:0];
      force_lag <= command_wdata[26:16];
    end
  end

  // GO is a pulse in the cycle in which the new candidate and lag appear
  always_ff @(posedge clk) begin
    if (rst) begin
      force_go <= 1'b0;
    end else begin
      force_go <= register_write[5] && command_wdata[31];
    end
  end

  // ERRORS
  // An order error in the same cycle as the clearing write wins, so none is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      order_flag <= 1'b0;
    end else if (order_error) begin
      order_flag <= 1'b1;
    end else if (register_write[7] && command_wdata[0]) begin
      order_flag <= 1'b0;
    end
  end

  // WEIGHT_SELECT
  ric_clock_gate u_select_gate (
    .clk(clk),
    .enable(register_write[11] || rst),
    .scan_en(scan_en),
    .gclk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (rst) begin
      rb_antenna <= '0;
      rb_tap <= '0;
    end else begin
      rb_antenna <= command_wdata[2:0];
      rb_tap <= command_wdata[6:4];
    end
  end

  // Register reads
  assign tap_present = 32'(rb_tap) < TAPS;

  always_comb begin
    register_rdata = '0;
    case (command_addr[5:2])
      4'd0: register_rdata = {24'h524943, 8'(TAPS)};
      4'd1: register_rdata[0] = enable;
      4'd2: register_rdata = {20'd0, capture_shift, 4'd0, mu_shift};
      4'd3: register_rdata = {10'd0, sweep_periods, 5'd0, lag_start};
      4'd4: register_rdata = {2'd0, move_hits, detect_hits, detect_threshold};
      4'd5: register_rdata = {5'd0, force_lag, 13'd0, force_candidate};
      4'd6: register_rdata = {5'd0, active_lag, 5'd0, active_candidate, 2'd0, active_half, running,
                              request_held, switch_pending, copy_busy, ref_valid};
      4'd7: register_rdata[0] = order_flag;
      4'd8: register_rdata = {detected, detection_candidate, 1'b0, detection_lag, 10'd0, sweeps};
      4'd9: register_rdata = {switches, copies};
      4'd10: register_rdata = {target_valid, target_candidate, 1'b0, target_lag, 16'd0};
      4'd11: register_rdata = {25'd0, rb_tap, 1'b0, rb_antenna};
      4'd12: register_rdata = tap_present ? {{6{rb_weight_i[25]}}, rb_weight_i} : '0;
      4'd13: register_rdata = tap_present ? {{6{rb_weight_q[25]}}, rb_weight_q} : '0;
    endcase
  end

  // Register read word, taken in EXECUTE and answered from MEMORY
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      register_word <= register_rdata;
    end
  end

  // Response, held while ack is up. A write reads as zero.
  ric_clock_gate u_response_gate (
    .clk(clk),
    .enable(finish),
    .scan_en(scan_en),
    .gclk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    rsp_error <= refused;
    if (state != MEMORY) begin
      rsp_rdata <= '0;
    end else if (register_window) begin
      rsp_rdata <= register_word;
    end else begin
      rsp_rdata <= history_window ? hist_rdata : store_rdata;
    end
  end

endmodule
