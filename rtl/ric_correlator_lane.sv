// One correlator lane with its I and Q accumulators and its result register in the drain chain
module ric_correlator_lane (
  input  logic              clk,
  input  logic              result_clk,
  input  logic signed [8:0] sample_sum,
  input  logic signed [8:0] sample_difference,
  input  logic [1:0]        sign,
  input  logic              last,
  input  logic [39:0]       chain_in,
  output logic [39:0]       chain_out
);

  logic negative_i;
  logic negative_q;
  logic signed [8:0] value_i;
  logic signed [8:0] value_q;
  logic signed [19:0] term_i;
  logic signed [19:0] term_q;
  logic signed [19:0] accumulator_i;
  logic signed [19:0] accumulator_q;
  logic signed [19:0] total_i;
  logic signed [19:0] total_q;

  // Sample times conjugated sign
  // With sum = I + Q and difference = I - Q, each product term is one of them
  // or its negative. A negative sign bit means -1.
  assign negative_i = sign[0];
  assign negative_q = sign[1];
  assign value_i = negative_i == negative_q ? sample_sum : sample_difference;
  assign value_q = negative_i == negative_q ? sample_difference : sample_sum;
  assign term_i = negative_i ? -20'(value_i) : 20'(value_i);
  assign term_q = negative_q ? 20'(value_q) : -20'(value_q);

  assign total_i = accumulator_i + term_i;
  assign total_q = accumulator_q + term_q;

  // Accumulators, cleared after the last sample of a replay
  always_ff @(posedge clk) begin
    accumulator_i <= last ? '0 : total_i;
    accumulator_q <= last ? '0 : total_q;
  end

  // Result register
  // Its clock runs only in the cycle of the last sample and while the chain shifts.
  always_ff @(posedge result_clk) begin
    chain_out <= last ? {total_q, total_i} : chain_in;
  end

endmodule
