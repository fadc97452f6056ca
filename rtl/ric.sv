// Amboseli-RIC remote-interference canceller, one flat level
module ric #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [2:0]  in_ant,
  input  logic        in_clip,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [2:0]  out_ant,
  output logic        out_clip,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Core reset
  logic rst;

  // Time base
  logic smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [2:0] smp_ant;
  logic smp_clip;
  logic [2:0] slot;
  logic [10:0] n;
  logic period_parity;
  logic accepted;
  logic running;
  logic la_running;
  logic order_error;

  // Bridge handshake
  logic req;
  logic req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic ack;
  logic rsp_error;
  logic [31:0] rsp_rdata;
  logic core_in_reset;

  // Register fields
  logic enable;
  logic [3:0] mu_shift;
  logic [3:0] capture_shift;
  logic [10:0] lag_start;
  logic [5:0] sweep_periods;
  logic [19:0] detect_threshold;
  logic [5:0] detect_hits;
  logic [3:0] move_hits;
  logic force_go;
  logic [2:0] force_candidate;
  logic [10:0] force_lag;
  logic [2:0] rb_antenna;
  logic [2:0] rb_tap;
  logic [25:0] rb_weight_i;
  logic [25:0] rb_weight_q;

  // Memory ports
  logic hist_req;
  logic hist_write;
  logic [7:0] hist_addr;
  logic [31:0] hist_wdata;
  logic hist_done;
  logic [31:0] hist_rdata;
  logic store_req;
  logic store_write;
  logic [13:0] store_addr;
  logic [31:0] store_wdata;
  logic store_done;
  logic [31:0] store_rdata;

  // Detection
  logic [15:0] replay_sample;
  logic replay_last;
  logic [3:0] replay_position;
  logic [2:0] replay_delay;
  logic [10:0] replay_offset;
  logic [15:0] sign_pairs;
  logic result_valid;
  logic [19:0] result_i;
  logic [19:0] result_q;
  logic [5:0] period_index;
  logic decision;
  logic decision_detected;
  logic [2:0] decision_candidate;
  logic [10:0] decision_lag;
  logic [3:0] decision_move_hits;
  logic detected;
  logic [2:0] detection_candidate;
  logic [10:0] detection_lag;
  logic [5:0] sweeps;

  // Handoff status
  logic ref_valid;
  logic copy_busy;
  logic switch_pending;
  logic request_held;
  logic active_half;
  logic [2:0] active_candidate;
  logic [10:0] active_lag;
  logic [15:0] copies;
  logic [15:0] switches;
  logic target_valid;
  logic [2:0] target_candidate;
  logic [10:0] target_lag;

  // Engine feed
  logic la_ref_valid;
  logic la_half;
  logic [TAPS*16-1:0] la_x;
  logic [4:0] la_norm;

  // Scan chains are stitched in the netlist.
  assign scan_out = '0;

  ric_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(!rst_n),
    .q(rst)
  );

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

  ric_ahb_bridge u_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .rsp_error(rsp_error),
    .rsp_rdata(rsp_rdata),
    .core_in_reset(core_in_reset)
  );

  ric_registers #(
    .TAPS(TAPS)
  ) u_registers (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .rsp_error(rsp_error),
    .rsp_rdata(rsp_rdata),
    .core_in_reset(core_in_reset),
    .enable(enable),
    .mu_shift(mu_shift),
    .capture_shift(capture_shift),
    .lag_start(lag_start),
    .sweep_periods(sweep_periods),
    .detect_threshold(detect_threshold),
    .detect_hits(detect_hits),
    .move_hits(move_hits),
    .force_go(force_go),
    .force_candidate(force_candidate),
    .force_lag(force_lag),
    .rb_antenna(rb_antenna),
    .rb_tap(rb_tap),
    .ref_valid(ref_valid),
    .copy_busy(copy_busy),
    .switch_pending(switch_pending),
    .request_held(request_held),
    .running(running),
    .active_half(active_half),
    .active_candidate(active_candidate),
    .active_lag(active_lag),
    .detected(detected),
    .detection_candidate(detection_candidate),
    .detection_lag(detection_lag),
    .sweeps(sweeps),
    .copies(copies),
    .switches(switches),
    .target_valid(target_valid),
    .target_candidate(target_candidate),
    .target_lag(target_lag),
    .order_error(order_error),
    .rb_weight_i(rb_weight_i),
    .rb_weight_q(rb_weight_q),
    .hist_req(hist_req),
    .hist_write(hist_write),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_done(hist_done),
    .hist_rdata(hist_rdata),
    .store_req(store_req),
    .store_write(store_write),
    .store_addr(store_addr),
    .store_wdata(store_wdata),
    .store_done(store_done),
    .store_rdata(store_rdata)
  );

  ric_capture u_capture (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot(slot),
    .n(n),
    .period_parity(period_parity),
    .accepted(accepted),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .capture_shift(capture_shift),
    .replay_offset(replay_offset),
    .replay_sample(replay_sample),
    .replay_last(replay_last),
    .replay_position(replay_position),
    .replay_delay(replay_delay)
  );

  ric_correlator u_correlator (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .replay_sample(replay_sample),
    .replay_last(replay_last),
    .replay_position(replay_position),
    .replay_delay(replay_delay),
    .sign_pairs(sign_pairs),
    .result_valid(result_valid),
    .result_i(result_i),
    .result_q(result_q)
  );

  ric_peak_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot(slot),
    .n(n),
    .period_parity(period_parity),
    .lag_start(lag_start),
    .sweep_periods(sweep_periods),
    .detect_threshold(detect_threshold),
    .detect_hits(detect_hits),
    .move_hits(move_hits),
    .result_valid(result_valid),
    .result_i(result_i),
    .result_q(result_q),
    .hist_req(hist_req),
    .hist_write(hist_write),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_done(hist_done),
    .hist_rdata(hist_rdata),
    .period_index(period_index),
    .replay_offset(replay_offset),
    .decision(decision),
    .decision_detected(decision_detected),
    .decision_candidate(decision_candidate),
    .decision_lag(decision_lag),
    .decision_move_hits(decision_move_hits),
    .detected(detected),
    .detection_candidate(detection_candidate),
    .detection_lag(detection_lag),
    .sweeps(sweeps)
  );

  ric_replica_store #(
    .TAPS(TAPS)
  ) u_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot(slot),
    .n(n),
    .period_index(period_index),
    .sign_pairs(sign_pairs),
    .decision(decision),
    .decision_detected(decision_detected),
    .decision_candidate(decision_candidate),
    .decision_lag(decision_lag),
    .decision_move_hits(decision_move_hits),
    .force_go(force_go),
    .force_candidate(force_candidate),
    .force_lag(force_lag),
    .ref_valid(ref_valid),
    .copy_busy(copy_busy),
    .switch_pending(switch_pending),
    .request_held(request_held),
    .active_half(active_half),
    .active_candidate(active_candidate),
    .active_lag(active_lag),
    .copies(copies),
    .switches(switches),
    .target_valid(target_valid),
    .target_candidate(target_candidate),
    .target_lag(target_lag),
    .store_req(store_req),
    .store_write(store_write),
    .store_addr(store_addr),
    .store_wdata(store_wdata),
    .store_done(store_done),
    .store_rdata(store_rdata),
    .la_ref_valid(la_ref_valid),
    .la_half(la_half),
    .la_x(la_x),
    .la_norm(la_norm)
  );

  ric_nlms #(
    .TAPS(TAPS)
  ) u_nlms (
    .clk(clk),
    .rst(rst),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_ant(smp_ant),
    .smp_clip(smp_clip),
    .smp_accepted(accepted),
    .slot(slot),
    .la_running(la_running),
    .la_ref_valid(la_ref_valid),
    .la_half(la_half),
    .la_x(la_x),
    .la_norm(la_norm),
    .mu_shift(mu_shift),
    .rb_antenna(rb_antenna),
    .rb_tap(rb_tap),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .out_ant(out_ant),
    .out_clip(out_clip),
    .rb_weight_i(rb_weight_i),
    .rb_weight_q(rb_weight_q)
  );

endmodule
