// Flops with merged-word and private names: check_register_names must fail
module ric (clk, d, q);
  input clk;
  input [12:0] d;
  output [12:0] q;

  DFFHQNx1_ASAP7_75t_L \u_store.even_stage[1][0]$_DFF_P_ (
    .CLK(clk),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_correlator.sign_line[1][30]$_DFF_P_ (
    .CLK(clk),
    .D(d[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_L \u_store.squares[2][10]$_DFF_P_ (
    .CLK(clk),
    .D(d[2]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_L \la_running$_DFF_P_ (
    .CLK(clk),
    .D(d[3]),
    .QN(q[3])
  );
  DFFHQNx1_ASAP7_75t_L \u_bridge.state[0]$_DFF_P_ (
    .CLK(clk),
    .D(d[4]),
    .QN(q[4])
  );
  DFFHQNx1_ASAP7_75t_L \u_bridge.u_wdata_gate.enable$_DFF_P_ (
    .CLK(clk),
    .D(d[5]),
    .QN(q[5])
  );
  DFFHQNx1_ASAP7_75t_L \u_registers.state[0]$_DFF_P_ (
    .CLK(clk),
    .D(d[6]),
    .QN(q[6])
  );
  DFFHQNx1_ASAP7_75t_L \u_store.access[0]$_DFF_P_ (
    .CLK(clk),
    .D(d[7]),
    .QN(q[7])
  );
  DFFHQNx1_ASAP7_75t_L \u_time_base.state[0]$_DFF_P_ (
    .CLK(clk),
    .D(d[8]),
    .QN(q[8])
  );
  DFFHQNx1_ASAP7_75t_L \u_tracker.hits$rdreg[0][0]$_SDFF_PP0_ (
    .CLK(clk),
    .D(d[9]),
    .QN(q[9])
  );
  DFFHQNx1_ASAP7_75t_L \u_tracker.phase[0]$_DFF_P_ (
    .CLK(clk),
    .D(d[10]),
    .QN(q[10])
  );
  DFFHQNx1_ASAP7_75t_L \u_store.even_stage[0][8]$_DFF_P_ (
    .CLK(clk),
    .D(d[11]),
    .QN(q[11])
  );
  DFFHQNx1_ASAP7_75t_L _96988_ (
    .CLK(clk),
    .D(d[12]),
    .QN(q[12])
  );
endmodule
