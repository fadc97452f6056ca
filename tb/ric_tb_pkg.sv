// Register map and AHB transfer types shared by the testbench modules

package ric_tb_pkg;

  // Register offsets
  localparam logic [15:0] ID_ADDRESS            = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS          = 16'h0004;
  localparam logic [15:0] STEP_ADDRESS          = 16'h0008;
  localparam logic [15:0] SWEEP_ADDRESS         = 16'h000C;
  localparam logic [15:0] DETECT_ADDRESS        = 16'h0010;
  localparam logic [15:0] FORCE_ADDRESS         = 16'h0014;
  localparam logic [15:0] STATUS_ADDRESS        = 16'h0018;
  localparam logic [15:0] ERRORS_ADDRESS        = 16'h001C;
  localparam logic [15:0] DETECTION_ADDRESS     = 16'h0020;
  localparam logic [15:0] HANDOFFS_ADDRESS      = 16'h0024;
  localparam logic [15:0] TARGET_ADDRESS        = 16'h0028;
  localparam logic [15:0] WEIGHT_SELECT_ADDRESS = 16'h002C;
  localparam logic [15:0] WEIGHT_I_ADDRESS      = 16'h0030;
  localparam logic [15:0] WEIGHT_Q_ADDRESS      = 16'h0034;

  // Memory windows
  localparam logic [15:0] HISTORY_BASE   = 16'h2000;
  localparam logic [15:0] REFERENCE_BASE = 16'h4000;
  localparam logic [15:0] STORE_BASE     = 16'h8000;

  // Writable bits and reset values
  localparam logic [31:0] ID_PREFIX           = 32'h5249_4300;
  localparam logic [31:0] CTRL_MASK           = 32'h0000_0001;
  localparam logic [31:0] STEP_MASK           = 32'h0000_0F0F;
  localparam logic [31:0] STEP_RESET          = 32'h0000_0302;
  localparam logic [31:0] SWEEP_MASK          = 32'h003F_07FF;
  localparam logic [31:0] DETECT_MASK         = 32'h3FFF_FFFF;
  localparam logic [31:0] DETECT_RESET        = 32'h0C34_0000;
  localparam logic [31:0] FORCE_MASK          = 32'h07FF_0007;
  localparam logic [31:0] FORCE_GO            = 32'h8000_0000;
  localparam logic [31:0] WEIGHT_SELECT_MASK  = 32'h0000_0077;

  // STATUS fields
  localparam int STATUS_REF_VALID      = 0;
  localparam int STATUS_COPY_BUSY      = 1;
  localparam int STATUS_SWITCH_PENDING = 2;
  localparam int STATUS_REQUEST_HELD   = 3;
  localparam int STATUS_RUNNING        = 4;
  localparam int STATUS_ACTIVE_HALF    = 5;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;
  localparam logic [2:0] SIZE_BYTE    = 3'b000;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  typedef enum logic [1:0] {
    RESULT_OKAY,
    RESULT_ERROR,
    RESULT_RESET
  } ahb_result_e;

  // One address phase as the master drives it. A request with select low
  // and a NONSEQ type stands for a transfer to another slave, which then
  // holds hready low for other_wait cycles of its data phase. The master
  // drives no request before hclk cycle start_cycle.
  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_wait;
    longint      start_cycle;
  } ahb_request_t;

  typedef struct {
    ahb_result_e result;
    logic [31:0] rdata;
    longint      accept_cycle;
    longint      end_cycle;
    realtime     accept_time;
    realtime     end_time;
  } ahb_outcome_t;

  function automatic string result_name(ahb_result_e result);
    case (result)
      RESULT_OKAY:  return "OKAY";
      RESULT_ERROR: return "ERROR";
      default:      return "RESET";
    endcase
  endfunction

  // Store and reference addresses
  function automatic logic [15:0] store_address(int candidate, int word, int part);
    return STORE_BASE + 16'(candidate * 16'h1000 + word * 8 + part * 4);
  endfunction

  function automatic logic [15:0] reference_address(int half, int word, int part);
    return REFERENCE_BASE + 16'(half * 16'h1000 + word * 8 + part * 4);
  endfunction

  function automatic logic [15:0] history_address(int entry);
    return HISTORY_BASE + 16'(entry * 4);
  endfunction

endpackage
