// Unit test of ric_nlms against the vectors of nlms_cases.py
module ric_nlms_tb;

  parameter int TAPS = 4;

  logic clk = 1'b0;
  logic rst;
  logic smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [2:0] smp_ant;
  logic smp_clip;
  logic smp_accepted;
  logic [2:0] slot;
  logic la_running;
  logic la_ref_valid;
  logic la_half;
  logic [TAPS*16-1:0] la_x;
  logic [4:0] la_norm;
  logic [3:0] mu_shift;
  logic [2:0] rb_antenna;
  logic [2:0] rb_tap;
  logic out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [2:0] out_ant;
  logic out_clip;
  logic [25:0] rb_weight_i;
  logic [25:0] rb_weight_q;

  ric_nlms #(.TAPS(TAPS)) dut (.*);

  always #1 clk = !clk;

  int stimulus;
  int expected;
  int cycle;
  int errors;
  logic [31:0] field [16];
  logic [TAPS*16-1:0] x_word;
  logic [31:0] want [7];

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    stimulus = $fopen({folder, "/stimulus.hex"}, "r");
    expected = $fopen({folder, "/expected.hex"}, "r");
    if (stimulus == 0 || expected == 0) begin
      $fatal(1, "cannot open the vectors in %s", folder);
    end
    errors = 0;
    cycle = 0;

    while ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                   field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7],
                   field[8], field[9], field[10], x_word, field[12], field[13], field[14], field[15]) == 16) begin
      rst = field[0][0];
      smp_valid = field[1][0];
      smp_i = field[2][15:0];
      smp_q = field[3][15:0];
      smp_ant = field[4][2:0];
      smp_clip = field[5][0];
      smp_accepted = field[6][0];
      slot = field[7][2:0];
      la_running = field[8][0];
      la_ref_valid = field[9][0];
      la_half = field[10][0];
      la_x = x_word;
      la_norm = field[12][4:0];
      mu_shift = field[13][3:0];
      rb_antenna = field[14][2:0];
      rb_tap = field[15][2:0];

      @(posedge clk);
      #0.5;

      if ($fscanf(expected, "%h %h %h %h %h %h %h", want[0], want[1], want[2], want[3], want[4], want[5], want[6]) != 7) begin
        $fatal(1, "expected.hex ends at cycle %0d", cycle);
      end
      if (out_valid !== want[0][0] || out_i !== want[1][15:0] || out_q !== want[2][15:0]
          || out_ant !== want[3][2:0] || out_clip !== want[4][0]
          || rb_weight_i !== want[5][25:0] || rb_weight_q !== want[6][25:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: got %h %h %h %h %h %h %h, want %h %h %h %h %h %h %h", cycle,
                   out_valid, out_i, out_q, out_ant, out_clip, rb_weight_i, rb_weight_q,
                   want[0][0], want[1][15:0], want[2][15:0], want[3][2:0], want[4][0], want[5][25:0], want[6][25:0]);
        end
      end
      cycle++;
    end

    if (cycle < 1000) begin
      $fatal(1, "only %0d cycles read", cycle);
    end
    if (errors != 0) begin
      $fatal(1, "NLMS UNIT FAIL: %0d of %0d cycles differ", errors, cycle);
    end
    $display("NLMS UNIT PASS: %0d cycles at TAPS = %0d", cycle, TAPS);
    $finish;
  end

endmodule
