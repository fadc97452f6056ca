// Short chains with known faults, and one clean chain through a spare flop, for the scan check's self-test
module ric (clk, hclk, scan_en, d, scan_in, scan_out);
 input clk;
 input hclk;
 input scan_en;
 input d;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire in0;
 wire a0_qn;
 wire a1_qn;
 wire b0_qn;
 wire b1_si;
 wire b1_qn;
 wire c0_qn;
 wire c1_qn;
 wire lost_qn;
 wire low;
 wire spare_g0_low;
 wire spare_g0_flop_qn;
 wire d0_qn;
 wire spare_g1_low;
 wire spare_flop_0_low;

 // chain 0 is stitched a0 then a1, and recorded the other way round
 BUFx2_ASAP7_75t_L scan_input_0 (.A(scan_in[0]), .Y(in0));
 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L a0 (.CLK(clk), .D(d), .SE(low), .SI(in0), .QN(a0_qn));
 SDFHx1_ASAP7_75t_L a1 (.CLK(clk), .D(d), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
 BUFx2_ASAP7_75t_L scan_output_0 (.A(a1_qn), .Y(scan_out[0]));

 // chain 1 passes through a NAND gate
 SDFHx1_ASAP7_75t_L b0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
 NAND2x1_ASAP7_75t_L gate (.A(b0_qn), .B(d), .Y(b1_si));
 SDFHx1_ASAP7_75t_L b1 (.CLK(clk), .D(d), .SE(scan_en), .SI(b1_si), .QN(b1_qn));
 BUFx2_ASAP7_75t_L scan_output_1 (.A(b1_qn), .Y(scan_out[1]));

 // chain 2 mixes clocks and ends on a synchronizer's first stage
 SDFHx1_ASAP7_75t_L c0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(c0_qn));
 SDFHx1_ASAP7_75t_L \u_sync.first_stage$_DFF_P_  (.CLK(hclk), .D(d), .SE(scan_en), .SI(c0_qn), .QN(c1_qn));
 BUFx2_ASAP7_75t_L scan_output_2 (.A(c1_qn), .Y(scan_out[2]));

 // a register left off every chain
 SDFHx1_ASAP7_75t_L lost (.CLK(clk), .D(d), .SE(scan_en), .SI(lost_qn), .QN(lost_qn));

 // chain 3 is clean and starts on a spare group's flop with its D tied low
 TIELOx1_ASAP7_75t_L spare_g0_tie (.L(spare_g0_low));
 SDFHx1_ASAP7_75t_L spare_g0_flop (.CLK(clk), .D(spare_g0_low), .SE(scan_en), .SI(scan_in[3]), .QN(spare_g0_flop_qn));
 SDFHx1_ASAP7_75t_L d0 (.CLK(clk), .D(d), .SE(scan_en), .SI(spare_g0_flop_qn), .QN(d0_qn));
 BUFx2_ASAP7_75t_L scan_output_3 (.A(d0_qn), .Y(scan_out[3]));

 // spare flops left off every chain, a group's with its scan input tied and
 // one of the older field with every input tied low
 TIELOx1_ASAP7_75t_L spare_g1_tie (.L(spare_g1_low));
 SDFHx1_ASAP7_75t_L spare_g1_flop (.CLK(clk), .D(spare_g1_low), .SE(scan_en), .SI(spare_g1_low));
 TIELOx1_ASAP7_75t_L spare_flop_0_tie (.L(spare_flop_0_low));
 SDFHx1_ASAP7_75t_L spare_flop_0 (.CLK(spare_flop_0_low), .D(spare_flop_0_low), .SE(spare_flop_0_low), .SI(spare_flop_0_low));
endmodule
