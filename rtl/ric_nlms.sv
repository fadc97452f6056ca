// The engine fits a complex filter of TAPS taps to each of the eight
// interleaved antennas and subtracts the filtered reference from the sample.
// Each antenna's weights travel with its own sample through the stages l1_ to
// l8_ and are back at L1 exactly eight cycles later, when that antenna's next
// sample starts there, so the ring registers are the weight storage. L1 and
// L2 form y in carry-save and add it up, L3 registers the error, and L4 to L7
// form e times conj(x), scale it by the step and add it to the weights.
module ric_nlms #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   smp_valid,
  input  logic signed [15:0]     smp_i,
  input  logic signed [15:0]     smp_q,
  input  logic [2:0]             smp_ant,
  input  logic                   smp_clip,
  input  logic                   smp_accepted,
  input  logic [2:0]             slot,
  input  logic                   la_running,
  input  logic                   la_ref_valid,
  input  logic                   la_half,
  input  logic [TAPS*16-1:0]     la_x,
  input  logic [4:0]             la_norm,
  input  logic [3:0]             mu_shift,
  input  logic [2:0]             rb_antenna,
  input  logic [2:0]             rb_tap,
  output logic                   out_valid,
  output logic [15:0]            out_i,
  output logic [15:0]            out_q,
  output logic [2:0]             out_ant,
  output logic                   out_clip,
  output logic [25:0]            rb_weight_i,
  output logic [25:0]            rb_weight_q
);

  // Carry-save tree sizes
  function automatic int rows_after(int rows, int levels);
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int levels_to_two(int rows);
    int levels;
    levels = 0;
    for (int level = 0; level < 16; level++) begin
      if (rows > 2) begin
        rows = rows - rows / 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  // Radix-4 Booth digit of {x[2j+1], x[2j], x[2j-1]}, one-hot {-2, -1, +2, +1}
  function automatic logic [3:0] booth_digit(input logic [2:0] bits);
    logic [3:0] digit;
    digit[0] = !bits[2] & (bits[1] ^ bits[0]);
    digit[1] = !bits[2] & bits[1] & bits[0];
    digit[2] = bits[2] & (bits[1] ^ bits[0]);
    digit[3] = bits[2] & !bits[1] & !bits[0];
    return digit;
  endfunction

  function automatic logic [3:0] negate_digit(input logic [3:0] digit);
    return {digit[1], digit[0], digit[3], digit[2]};
  endfunction

  // Weight times a Booth digit, from the weight and its registered negation
  function automatic logic [19:0] weight_multiple(
    input logic [17:0] weight,
    input logic [18:0] negated,
    input logic [3:0]  digit
  );
    logic [19:0] multiple;
    multiple = {20{digit[0]}} & {{2{weight[17]}}, weight};
    multiple = multiple | ({20{digit[1]}} & {weight[17], weight, 1'b0});
    multiple = multiple | ({20{digit[2]}} & {negated[18], negated});
    multiple = multiple | ({20{digit[3]}} & {negated, 1'b0});
    return multiple;
  endfunction

  // Error times a Booth digit, inverted for negative digits
  // The +1 that completes each negation is added in a separate row.
  function automatic logic [16:0] error_multiple(
    input logic [15:0] error,
    input logic [2:0]  select
  );
    logic [16:0] multiple;
    multiple = {17{select[0]}} & {error[15], error};
    multiple = multiple | ({17{select[1]}} & {error, 1'b0});
    multiple = multiple ^ {17{select[2]}};
    return multiple;
  endfunction

  localparam int Y_BITS = 26 + $clog2(2 * TAPS);
  localparam int Y_ROWS = 8 * TAPS + 1;
  localparam int L1_LEVELS = 5;
  localparam int L1_ROWS = rows_after(Y_ROWS, L1_LEVELS);
  localparam int L2_LEVELS = levels_to_two(L1_ROWS);
  localparam int P_BITS = 25;
  localparam int P_ROWS = 9;
  localparam int P_LEVELS = levels_to_two(P_ROWS);
  localparam int SHIFT_BITS = P_BITS + 17;

  // Weight ring
  logic [TAPS-1:0][25:0] l1_weight_i;
  logic [TAPS-1:0][25:0] l1_weight_q;
  logic [TAPS-1:0][25:0] l2_weight_i;
  logic [TAPS-1:0][25:0] l2_weight_q;
  logic [TAPS-1:0][25:0] l3_weight_i;
  logic [TAPS-1:0][25:0] l3_weight_q;
  logic [TAPS-1:0][25:0] l4_weight_i;
  logic [TAPS-1:0][25:0] l4_weight_q;
  logic [TAPS-1:0][25:0] l5_weight_i;
  logic [TAPS-1:0][25:0] l5_weight_q;
  logic [TAPS-1:0][25:0] l6_weight_i;
  logic [TAPS-1:0][25:0] l6_weight_q;
  logic [TAPS-1:0][25:0] l7_weight_i;
  logic [TAPS-1:0][25:0] l7_weight_q;
  logic [TAPS-1:0][25:0] l8_weight_i;
  logic [TAPS-1:0][25:0] l8_weight_q;
  logic [TAPS-1:0][17:0] l8_weight_negated_i;
  logic [TAPS-1:0][17:0] l8_weight_negated_q;
  logic l1_half;
  logic l2_half;
  logic l3_half;
  logic l4_half;
  logic l5_half;
  logic l6_half;
  logic l7_half;
  logic l8_half;

  // Step data carried along
  logic [TAPS*16-1:0] l1_x;
  logic [TAPS*16-1:0] l2_x;
  logic [5:0] l1_shift;
  logic [5:0] l2_shift;
  logic [5:0] l3_shift;
  logic [5:0] l4_shift;
  logic [5:0] l5_shift;
  logic l1_ref_valid;
  logic l2_ref_valid;

  // L1: clear or hold, filter partial products
  // A weight is used and kept only while the engine runs with a valid
  // reference and the weight was trained on the current half. We clear the
  // registered rows of y rather than the weights or the Booth digits, so the
  // clear has the whole cycle to reach its 500 or so loads at TAPS = 4. With
  // all rows at zero, y rounds to zero as it does with zero weights.
  logic keep;
  logic [TAPS-1:0][1:0][3:0][3:0] x_digit;
  logic [1:0][Y_ROWS-1:0][Y_BITS-1:0] y_products;

  assign keep = la_running & la_ref_valid & (la_half == l8_half);

  for (genvar k = 0; k < TAPS; k++) begin : l1_digits
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [8:0] x_extended;
      assign x_extended = {la_x[16 * k + 8 * c +: 8], 1'b0};
      for (genvar j = 0; j < 4; j++) begin : g_digit
        assign x_digit[k][c][j] = booth_digit(x_extended[2 * j +: 3]);
      end
    end
  end

  // y_I = sum of w_I x_I - w_Q x_Q, y_Q = sum of w_I x_Q + w_Q x_I
  for (genvar k = 0; k < TAPS; k++) begin : l1_products
    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [19:0] real_real;
      logic [19:0] imag_imag;
      logic [19:0] real_imag;
      logic [19:0] imag_real;
      assign real_real = weight_multiple(l8_weight_i[k][25:8], {l8_weight_negated_i[k], l8_weight_i[k][8]}, x_digit[k][0][j]);
      assign imag_imag = weight_multiple(l8_weight_q[k][25:8], {l8_weight_negated_q[k], l8_weight_q[k][8]}, negate_digit(x_digit[k][1][j]));
      assign real_imag = weight_multiple(l8_weight_i[k][25:8], {l8_weight_negated_i[k], l8_weight_i[k][8]}, x_digit[k][1][j]);
      assign imag_real = weight_multiple(l8_weight_q[k][25:8], {l8_weight_negated_q[k], l8_weight_q[k][8]}, x_digit[k][0][j]);
      assign y_products[0][8 * k + j] = Y_BITS'($signed(real_real)) << (2 * j);
      assign y_products[0][8 * k + 4 + j] = Y_BITS'($signed(imag_imag)) << (2 * j);
      assign y_products[1][8 * k + j] = Y_BITS'($signed(real_imag)) << (2 * j);
      assign y_products[1][8 * k + 4 + j] = Y_BITS'($signed(imag_real)) << (2 * j);
    end
  end

  // Rounding constant of (y + 128) >> 8
  assign y_products[0][Y_ROWS-1] = Y_BITS'(128);
  assign y_products[1][Y_ROWS-1] = Y_BITS'(128);

  for (genvar c = 0; c < 2; c++) begin : l1_tree
    for (genvar level = 0; level <= L1_LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(Y_ROWS, level);
      logic [ROWS-1:0][Y_BITS-1:0] rows;
      if (level == 0) begin : g_products
        assign rows = y_products[c];
      end else begin : g_compress
        localparam int GROUPS = rows_after(Y_ROWS, level - 1) / 3;
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [Y_BITS-1:0] a;
          logic [Y_BITS-1:0] b;
          logic [Y_BITS-1:0] d;
          assign a = g_level[level - 1].rows[3 * g];
          assign b = g_level[level - 1].rows[3 * g + 1];
          assign d = g_level[level - 1].rows[3 * g + 2];
          assign rows[2 * g] = a ^ b ^ d;
          assign rows[2 * g + 1] = ((a & b) | (a & d) | (b & d)) << 1;
        end
        for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_pass
          assign rows[r] = g_level[level - 1].rows[r + GROUPS];
        end
      end
    end
  end

  logic [1:0][L1_ROWS-1:0][Y_BITS-1:0] l1_y_partial;

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      l1_weight_i[k] <= keep ? l8_weight_i[k] : '0;
      l1_weight_q[k] <= keep ? l8_weight_q[k] : '0;
    end
    l1_half <= la_half;
    l1_y_partial[0] <= keep ? l1_tree[0].g_level[L1_LEVELS].rows : '0;
    l1_y_partial[1] <= keep ? l1_tree[1].g_level[L1_LEVELS].rows : '0;
    l1_x <= la_x;
    l1_shift <= 6'(mu_shift) + 6'(la_norm);
    l1_ref_valid <= la_ref_valid;
  end

  // L2: rest of the tree and the carry-propagate add of y
  // Generate blocks carry the prefix of the stage they compute in. After
  // opt -purge, Yosys names a flop after the alphabetically first wire on its
  // output, and a tree level that passes l1_y_partial on must not take its
  // name.
  logic [1:0][Y_BITS-1:0] y_rounded;

  for (genvar c = 0; c < 2; c++) begin : l2_tree
    for (genvar level = 0; level <= L2_LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(L1_ROWS, level);
      logic [ROWS-1:0][Y_BITS-1:0] rows;
      if (level == 0) begin : g_registered
        assign rows = l1_y_partial[c];
      end else begin : g_compress
        localparam int GROUPS = rows_after(L1_ROWS, level - 1) / 3;
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [Y_BITS-1:0] a;
          logic [Y_BITS-1:0] b;
          logic [Y_BITS-1:0] d;
          assign a = g_level[level - 1].rows[3 * g];
          assign b = g_level[level - 1].rows[3 * g + 1];
          assign d = g_level[level - 1].rows[3 * g + 2];
          assign rows[2 * g] = a ^ b ^ d;
          assign rows[2 * g + 1] = ((a & b) | (a & d) | (b & d)) << 1;
        end
        for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_pass
          assign rows[r] = g_level[level - 1].rows[r + GROUPS];
        end
      end
    end
    assign y_rounded[c] = g_level[L2_LEVELS].rows[0] + g_level[L2_LEVELS].rows[1];
  end

  logic signed [Y_BITS-9:0] l2_y_i;
  logic signed [Y_BITS-9:0] l2_y_q;

  always_ff @(posedge clk) begin
    l2_weight_i <= l1_weight_i;
    l2_weight_q <= l1_weight_q;
    l2_half <= l1_half;
    l2_y_i <= y_rounded[0][Y_BITS-1:8];
    l2_y_q <= y_rounded[1][Y_BITS-1:8];
    l2_x <= l1_x;
    l2_shift <= l1_shift;
    l2_ref_valid <= l1_ref_valid;
  end

  // L3: error, saturated to 16 bits
  // Only the low 16 bits of y are subtracted from d. While that runs, the
  // upper bits of y are compared with the few values that leave e in range,
  // and the borrow and the sign of d then pick the result. This keeps L3
  // short, because the clip ECO adds a gate to its update copy of e.
  function automatic logic [15:0] error_of(input logic [15:0] sample, input logic [Y_BITS-9:0] y);
    int high;
    logic [16:0] low;
    logic [1:0] carry;
    logic [2:0] upper_zero;
    logic [2:0] upper_minus_one;
    logic [2:0] upper_positive;
    logic positive;
    logic in_range;

    // d - y = upper * 2^16 + low, with upper = -high - carry, carry = d[15] + borrow
    high = int'($signed(y[Y_BITS-9:16]));
    for (int value = 0; value < 3; value++) begin
      upper_zero[value] = high == -value;
      upper_minus_one[value] = high == 1 - value;
      upper_positive[value] = high < -value;
    end
    low = {1'b0, sample} - {1'b0, y[15:0]};
    carry = 2'(sample[15]) + 2'(low[16]);

    positive = upper_positive[carry] | (upper_zero[carry] & low[15]);
    in_range = (upper_zero[carry] & !low[15]) | (upper_minus_one[carry] & low[15]);
    if (positive) begin
      return 16'h7fff;
    end else if (!in_range) begin
      return 16'h8000;
    end
    return low[15:0];
  endfunction

  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic update_enable;

  assign error_i = error_of(smp_i, l2_y_i);
  assign error_q = error_of(smp_q, l2_y_q);
  assign update_enable = smp_accepted & l2_ref_valid;

  // Update multiplier digits from the step's taps
  // Rows of e times a negative digit are inverted in L4, and the +1s that
  // complete those negations are summed here into one correction row per tap.
  // The selects are {negative, two, one} for x_I, x_Q and -x_Q.
  logic [TAPS-1:0][2:0][3:0][2:0] update_select;
  logic [TAPS-1:0][7:0] correction_i;
  logic [TAPS-1:0][7:0] correction_q;

  for (genvar k = 0; k < TAPS; k++) begin : l3_digits
    logic [2:0][7:0] negative;
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [8:0] x_extended;
      assign x_extended = {l2_x[16 * k + 8 * c +: 8], 1'b0};
      for (genvar j = 0; j < 4; j++) begin : g_digit
        logic [3:0] digit;
        assign digit = booth_digit(x_extended[2 * j +: 3]);
        assign update_select[k][c][j] = {digit[3] | digit[2], digit[3] | digit[1], digit[2] | digit[0]};
        if (c == 1) begin : g_negated
          assign update_select[k][2][j] = {digit[1] | digit[0], digit[3] | digit[1], digit[2] | digit[0]};
        end
      end
    end
    for (genvar set = 0; set < 3; set++) begin : g_set
      for (genvar j = 0; j < 4; j++) begin : g_digit
        assign negative[set][2 * j +: 2] = {1'b0, update_select[k][set][j][2]};
      end
    end
    assign correction_i[k] = negative[0] + negative[1];
    assign correction_q[k] = negative[0] + negative[2];
  end

  logic l3_valid;
  logic [2:0] l3_ant;
  logic l3_clip;
  logic l3_cancel;
  logic [15:0] l3_sample_i;
  logic [15:0] l3_sample_q;
  logic [15:0] l3_output_error_i;
  logic [15:0] l3_output_error_q;
  logic [15:0] l3_update_error_i;
  logic [15:0] l3_update_error_q;
  logic [TAPS-1:0][2:0][3:0][2:0] l3_update_select;
  logic [TAPS-1:0][7:0] l3_correction_i;
  logic [TAPS-1:0][7:0] l3_correction_q;

  always_ff @(posedge clk) begin
    l3_weight_i <= l2_weight_i;
    l3_weight_q <= l2_weight_q;
    l3_half <= l2_half;
    l3_valid <= smp_valid;
    l3_ant <= smp_ant;
    l3_clip <= smp_clip;
    l3_cancel <= update_enable;
    l3_sample_i <= smp_i;
    l3_sample_q <= smp_q;
    l3_output_error_i <= error_i;
    l3_output_error_q <= error_q;
    l3_update_error_i <= update_enable ? error_i : '0;
    l3_update_error_q <= update_enable ? error_q : '0;
    l3_update_select <= update_select;
    l3_correction_i <= correction_i;
    l3_correction_q <= correction_q;
    l3_shift <= l2_shift;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_ant <= '0;
      out_clip <= 1'b0;
    end else begin
      out_valid <= l3_valid;
      out_i <= !l3_valid ? '0 : l3_cancel ? l3_output_error_i : l3_sample_i;
      out_q <= !l3_valid ? '0 : l3_cancel ? l3_output_error_q : l3_sample_q;
      out_ant <= l3_valid ? l3_ant : '0;
      out_clip <= l3_valid & l3_clip;
    end
  end

  // L4: update products e times conj(x) in carry-save
  // p_I = e_I x_I + e_Q x_Q, p_Q = e_Q x_I - e_I x_Q
  logic [TAPS-1:0][1:0][P_ROWS-1:0][P_BITS-1:0] p_products;
  logic [TAPS-1:0][1:0][1:0][P_BITS-1:0] p_reduced;

  for (genvar k = 0; k < TAPS; k++) begin : l4_tree
    for (genvar j = 0; j < 4; j++) begin : g_digit
      assign p_products[k][0][j] = P_BITS'($signed(error_multiple(l3_update_error_i, l3_update_select[k][0][j]))) << (2 * j);
      assign p_products[k][0][4 + j] = P_BITS'($signed(error_multiple(l3_update_error_q, l3_update_select[k][1][j]))) << (2 * j);
      assign p_products[k][1][j] = P_BITS'($signed(error_multiple(l3_update_error_q, l3_update_select[k][0][j]))) << (2 * j);
      assign p_products[k][1][4 + j] = P_BITS'($signed(error_multiple(l3_update_error_i, l3_update_select[k][2][j]))) << (2 * j);
    end
    assign p_products[k][0][8] = P_BITS'(l3_correction_i[k]);
    assign p_products[k][1][8] = P_BITS'(l3_correction_q[k]);
    for (genvar c = 0; c < 2; c++) begin : g_component
      for (genvar level = 0; level <= P_LEVELS; level++) begin : g_level
        localparam int ROWS = rows_after(P_ROWS, level);
        logic [ROWS-1:0][P_BITS-1:0] rows;
        if (level == 0) begin : g_products
          assign rows = p_products[k][c];
        end else begin : g_compress
          localparam int GROUPS = rows_after(P_ROWS, level - 1) / 3;
          for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [P_BITS-1:0] a;
            logic [P_BITS-1:0] b;
            logic [P_BITS-1:0] d;
            assign a = g_level[level - 1].rows[3 * g];
            assign b = g_level[level - 1].rows[3 * g + 1];
            assign d = g_level[level - 1].rows[3 * g + 2];
            assign rows[2 * g] = a ^ b ^ d;
            assign rows[2 * g + 1] = ((a & b) | (a & d) | (b & d)) << 1;
          end
          for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_pass
            assign rows[r] = g_level[level - 1].rows[r + GROUPS];
          end
        end
      end
      assign p_reduced[k][c] = g_level[P_LEVELS].rows;
    end
  end

  logic [TAPS-1:0][1:0][1:0][P_BITS-1:0] l4_product_rows;

  always_ff @(posedge clk) begin
    l4_weight_i <= l3_weight_i;
    l4_weight_q <= l3_weight_q;
    l4_half <= l3_half;
    l4_product_rows <= p_reduced;
    l4_shift <= l3_shift;
  end

  // L5: carry-propagate add of the update products
  logic [TAPS-1:0][P_BITS-1:0] l5_product_i;
  logic [TAPS-1:0][P_BITS-1:0] l5_product_q;

  logic [TAPS-1:0][P_BITS-1:0] product_sum_i;
  logic [TAPS-1:0][P_BITS-1:0] product_sum_q;

  for (genvar k = 0; k < TAPS; k++) begin : g_product_sum
    assign product_sum_i[k] = l4_product_rows[k][0][0] + l4_product_rows[k][0][1];
    assign product_sum_q[k] = l4_product_rows[k][1][0] + l4_product_rows[k][1][1];
  end

  always_ff @(posedge clk) begin
    l5_weight_i <= l4_weight_i;
    l5_weight_q <= l4_weight_q;
    l5_half <= l4_half;
    l5_product_i <= product_sum_i;
    l5_product_q <= product_sum_q;
    l5_shift <= l4_shift;
  end

  // L6: scale by 2^(16 - MU_SHIFT - NORM) with rounding
  // We shift p << 17 right by MU_SHIFT + NORM, so one shifter serves both
  // directions. The bit below the result is the round-half-up carry, which
  // L7 adds as the carry-in. A left-shifted delta beyond 27 bits is clamped,
  // because the weight saturates in any case.
  logic [TAPS-1:0][26:0] l6_delta_i;
  logic [TAPS-1:0][26:0] l6_delta_q;
  logic [TAPS-1:0] l6_round_i;
  logic [TAPS-1:0] l6_round_q;

  function automatic logic [27:0] scale_product(input logic [P_BITS-1:0] product, input logic [5:0] shift);
    logic signed [SHIFT_BITS-1:0] shifted;
    logic [SHIFT_BITS-2:0] delta;
    logic overflow;
    shifted = $signed({product, 17'b0}) >>> shift;
    delta = shifted[SHIFT_BITS-1:1];
    overflow = delta[SHIFT_BITS-2:26] != {(SHIFT_BITS-27){delta[26]}};
    if (overflow) begin
      return {delta[SHIFT_BITS-2], {26{!delta[SHIFT_BITS-2]}}, 1'b0};
    end
    return {delta[26:0], shifted[0]};
  endfunction

  always_ff @(posedge clk) begin
    l6_weight_i <= l5_weight_i;
    l6_weight_q <= l5_weight_q;
    l6_half <= l5_half;
    for (int k = 0; k < TAPS; k++) begin
      {l6_delta_i[k], l6_round_i[k]} <= scale_product(l5_product_i[k], l5_shift);
      {l6_delta_q[k], l6_round_q[k]} <= scale_product(l5_product_q[k], l5_shift);
    end
  end

  // L7: weight update with saturation
  function automatic logic [25:0] update_weight(input logic [25:0] weight, input logic [26:0] delta, input logic round);
    logic [27:0] sum;
    sum = {{2{weight[25]}}, weight} + {delta[26], delta} + 28'(round);
    if (sum[27:25] != {3{sum[27]}}) begin
      return {sum[27], {25{!sum[27]}}};
    end
    return sum[25:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      l7_weight_i[k] <= update_weight(l6_weight_i[k], l6_delta_i[k], l6_round_i[k]);
      l7_weight_q[k] <= update_weight(l6_weight_q[k], l6_delta_q[k], l6_round_q[k]);
    end
    l7_half <= l6_half;
  end

  // L8: ring register and the negated weights for the Booth rows of L1
  // The negation of w_hi keeps the low bit of w_hi, so only the upper 18 of
  // its 19 bits are stored.
  function automatic logic [17:0] negate_weight(input logic [17:0] weight);
    return 18'(-{weight[17], weight} >> 1);
  endfunction

  logic [TAPS-1:0][17:0] weight_negated_i;
  logic [TAPS-1:0][17:0] weight_negated_q;

  for (genvar k = 0; k < TAPS; k++) begin : g_weight_negated
    assign weight_negated_i[k] = negate_weight(l7_weight_i[k][25:8]);
    assign weight_negated_q[k] = negate_weight(l7_weight_q[k][25:8]);
  end

  always_ff @(posedge clk) begin
    l8_weight_i <= l7_weight_i;
    l8_weight_q <= l7_weight_q;
    l8_weight_negated_i <= weight_negated_i;
    l8_weight_negated_q <= weight_negated_q;
    l8_half <= l7_half;
  end

  // Weight read-back
  // L7 holds the antenna three slots ahead, just after its update.
  logic [25:0] readback_i;
  logic [25:0] readback_q;

  always_comb begin
    readback_i = '0;
    readback_q = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (rb_tap == 3'(k)) begin
        readback_i = l7_weight_i[k];
        readback_q = l7_weight_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_weight_i <= '0;
      rb_weight_q <= '0;
    end else if (slot + 3'd3 == rb_antenna) begin
      rb_weight_i <= readback_i;
      rb_weight_q <= readback_q;
    end
  end

endmodule
