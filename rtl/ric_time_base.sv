// Input register, time base and the engine's run state.
// The slot counter names the antenna and n the time step of the sample that
// sits in the input register. After an enable, the first valid sample aligns
// the slot counter to its antenna, and the engine runs from the first slot 0
// at least eight cycles later. We decide the run state two cycles early
// (la_running) and delay it into running, so the engine's first stages, which
// work two cycles ahead of the input register, always see the same state.
module ric_time_base (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [2:0]  in_ant,
  input  logic        in_clip,
  output logic        smp_valid,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,
  output logic [2:0]  smp_ant,
  output logic        smp_clip,
  output logic [2:0]  slot,
  output logic [10:0] n,
  output logic        period_parity,
  output logic        accepted,
  output logic        running,
  output logic        la_running,
  output logic        order_error
);

  typedef enum logic [1:0] {
    DISABLED,
    WAITING,
    ALIGNING,
    RUNNING
  } state_t;

  state_t state;
  logic started;
  logic align;
  logic [2:0] settle;
  logic running_next;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
      smp_ant <= '0;
      smp_clip <= 1'b0;
    end else begin
      smp_valid <= in_valid;
      smp_i <= in_i;
      smp_q <= in_q;
      smp_ant <= in_ant;
      smp_clip <= in_clip;
    end
  end

  // Slot, step and period
  // The counters skip their first edge after reset, so the first sample that
  // the input register takes lands on slot 0 of step 0 in period 0.
  assign align = state == WAITING && in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      slot <= '0;
      n <= '0;
      period_parity <= 1'b0;
    end else begin
      started <= 1'b1;
      if (align) begin
        slot <= in_ant;
      end else if (started) begin
        slot <= slot + 3'd1;
        if (slot == 3'd7) begin
          n <= n + 11'd1;
          if (n == 11'd2047) begin
            period_parity <= !period_parity;
          end
        end
      end
    end
  end

  // Cycles since the aligning sample, saturating at 5
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (align) begin
      settle <= '0;
    end else if (settle != 3'd5) begin
      settle <= settle + 3'd1;
    end
  end

  // Run state, two cycles ahead
  // The engine runs from slot 0 at least eight cycles after the aligning
  // sample, so the early state turns on at slot 6, two cycles before.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DISABLED;
    end else if (!enable) begin
      state <= DISABLED;
    end else if (state == DISABLED) begin
      state <= WAITING;
    end else if (align) begin
      state <= ALIGNING;
    end else if (state == ALIGNING && settle == 3'd5 && slot == 3'd5) begin
      state <= RUNNING;
    end
  end

  assign la_running = state == RUNNING;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_next <= 1'b0;
      running <= 1'b0;
    end else begin
      running_next <= la_running;
      running <= running_next;
    end
  end

  // Sample checks
  assign accepted = running && smp_valid && smp_ant == slot;
  assign order_error = running && smp_valid && smp_ant != slot;

endmodule
