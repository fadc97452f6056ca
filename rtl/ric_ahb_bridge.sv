// AHB-Lite slave that carries each transfer into the core clock domain.
// Transfers that the block can never serve are answered with ERROR here. Every
// other one raises a four-phase request with its address and data held while
// the request is up, and completes when the acknowledge is seen, or with ERROR
// when the core is seen in reset first. The bridge resets straight from
// hresetn, so the first transfer after the release is taken.
module ric_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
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
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,
  input  logic        core_in_reset
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    WAITING,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic ack_seen;
  logic core_reset_seen;
  logic start;
  logic register_window;
  logic history_window;
  logic reference_window;
  logic store_window;
  logic refused;
  logic respond;
  logic address_clock;
  logic wdata_clock;
  logic rdata_clock;

  // Handshake synchronizers
  // Neither is reset: both follow their source through hresetn, so the
  // bridge sees a true acknowledge from its first cycle after the release.
  ric_synchronizer u_ack_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(ack),
    .q(ack_seen)
  );

  ric_synchronizer u_core_reset_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  // Address phase
  assign start = hsel && htrans[1] && hready && hreadyout;

  assign register_window = haddr[15:6] == 10'd0 && haddr[5:2] <= 4'd13;
  assign history_window = haddr[15:10] == 6'b001000;
  assign reference_window = haddr[15:13] == 3'b010;
  assign store_window = haddr[15];

  assign refused = hsize != 3'b010
                || haddr[1:0] != 2'b00
                || !(register_window || history_window || reference_window || store_window)
                || (reference_window && hwrite)
                || core_reset_seen;

  // Transfer state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        PENDING: begin
          if (core_reset_seen) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!ack_seen) begin
            state <= WAITING;
            req <= 1'b1;
          end
        end
        WAITING: begin
          if (core_reset_seen || (ack_seen && rsp_error)) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            req <= 1'b0;
          end else if (ack_seen) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            req <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          if (start && refused) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (start) begin
            state <= PENDING;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            state <= IDLE;
            hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request address, taken with the address phase
  ric_clock_gate u_address_gate (
    .clk(hclk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    req_write <= hwrite;
    req_addr <= haddr;
  end

  // Request data, taken in every cycle until the request rises
  ric_clock_gate u_wdata_gate (
    .clk(hclk),
    .enable(state == PENDING),
    .scan_en(scan_en),
    .gclk(wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    req_wdata <= hwdata;
  end

  // Read data, taken with the acknowledge
  assign respond = state == WAITING && ack_seen;

  ric_clock_gate u_rdata_gate (
    .clk(hclk),
    .enable(respond),
    .scan_en(scan_en),
    .gclk(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    hrdata <= rsp_rdata;
  end

endmodule
