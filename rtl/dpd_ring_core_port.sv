// Core end of the ring crossing, with the decode, the busy and error decisions and the table and capture accesses.
module dpd_ring_core_port
  import dpd_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        rc_req,               // clk_ring
  input  logic        rc_we,                // held while rc_req is high
  input  logic [15:0] rc_addr,
  input  logic [31:0] rc_wdata,
  output logic        cr_ack,
  output logic [1:0]  cr_status,
  output logic [31:0] cr_rdata,

  input  logic        access_open,
  input  logic        shadow_busy,
  output logic        table_claim,

  output logic        register_write,
  output logic [2:0]  register_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] register_rdata,

  output logic        ring_tbl_req,
  output logic        ring_tbl_we,
  output logic [10:0] ring_tbl_addr,
  output logic [31:0] ring_tbl_wdata,
  input  logic        ring_tbl_ack,
  input  logic [31:0] ring_tbl_rdata,

  output logic        ring_cap_req,
  output logic        ring_cap_sel,
  output logic [9:0]  ring_cap_addr,
  input  logic        ring_cap_ack,
  input  logic [31:0] ring_cap_rdata
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_TABLE,
    PORT_CAPTURE,
    PORT_RESPOND
  } port_state_t;

  // REQUEST SYNCHRONISER
  // The synchroniser runs through the core reset, and armed copies its inverse in every reset
  // cycle. A request still high in the last reset cycle may have been served before the reset,
  // so it waits until it has been seen low. A request that rises later is served.
  logic request_sync;
  logic armed;

  dpd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rc_req),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= ~request_sync;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // ACCESS REGISTERS
  port_state_t state;
  logic access_take;
  logic access_we;
  logic [15:0] access_addr;

  assign access_take = (state == PORT_IDLE) & request_sync & armed;

  logic clk_access;

  dpd_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_take),
    .test_enable (test_mode),
    .gclk        (clk_access)
  );

  always_ff @(posedge clk_access) begin
    access_we <= rc_we;
    access_addr <= rc_addr;
    access_wdata <= rc_wdata;
  end

  // DECODE
  logic is_register;
  logic is_writable;
  logic is_table;
  logic is_capture;
  logic is_shadow;
  logic decode_error;
  logic decode_busy;

  assign is_register = (access_addr[15:3] == 13'd0) & (access_addr[2:0] <= 3'd5);
  assign is_writable = (access_addr[2:0] == 3'd1) | (access_addr[2:0] == 3'd3);
  assign is_table = (access_addr[15:11] == 5'b00010) & (access_addr[9:8] != 2'b11);
  assign is_capture = (access_addr[15:11] == 5'b00100);
  assign is_shadow = access_addr[10];

  assign decode_error = ~(is_register | is_table | is_capture)
                        | (access_we & ~is_table & ~(is_register & is_writable));
  assign decode_busy = ((is_table | is_capture) & ~access_open) | (is_table & is_shadow & shadow_busy);

  // REQUEST LOST
  // A ring reset can drop the request and raise a new one while an access is still being
  // served. The access is completed but its response is dropped, so that it never answers
  // the new request.
  logic request_lost;
  logic lost_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_lost <= 1'b0;
    end else if (state == PORT_IDLE) begin
      request_lost <= 1'b0;
    end else if (!request_sync) begin
      request_lost <= 1'b1;
    end
  end

  assign lost_now = request_lost | ~request_sync;

  port_state_t response_state;

  always_comb begin
    if (lost_now) begin
      response_state = PORT_IDLE;
    end else begin
      response_state = PORT_RESPOND;
    end
  end

  assign register_index = access_addr[2:0];
  assign register_write = (state == PORT_DECODE) & ~decode_error & is_register & access_we;
  assign table_claim = ((state == PORT_DECODE) & is_table) | (state == PORT_TABLE);

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      cr_ack <= 1'b0;
      ring_tbl_req <= 1'b0;
      ring_cap_req <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (access_take) begin
            state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          if (decode_error | decode_busy | is_register) begin
            state <= response_state;
            cr_ack <= ~lost_now;
          end else if (is_table) begin
            state <= PORT_TABLE;
          end else begin
            state <= PORT_CAPTURE;
          end
        end
        PORT_TABLE: begin
          if (ring_tbl_req & ring_tbl_ack) begin
            state <= response_state;
            ring_tbl_req <= 1'b0;
            cr_ack <= ~lost_now;
          end else if (!ring_tbl_ack) begin
            ring_tbl_req <= 1'b1;
          end
        end
        PORT_CAPTURE: begin
          if (ring_cap_req & ring_cap_ack) begin
            state <= response_state;
            ring_cap_req <= 1'b0;
            cr_ack <= ~lost_now;
          end else if (!ring_cap_ack) begin
            ring_cap_req <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= PORT_IDLE;
            cr_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // Status and data have no reset, so a response keeps its value through a core reset.
  logic table_done;
  logic capture_done;
  logic clk_response;

  assign table_done = (state == PORT_TABLE) && ring_tbl_req && ring_tbl_ack;
  assign capture_done = (state == PORT_CAPTURE) && ring_cap_req && ring_cap_ack;

  dpd_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (state == PORT_DECODE || table_done || capture_done),
    .test_enable (test_mode),
    .gclk        (clk_response)
  );

  always_ff @(posedge clk_response) begin
    if (state == PORT_DECODE) begin
      if (decode_error) begin
        cr_status <= STATUS_ERROR;
      end else if (decode_busy) begin
        cr_status <= STATUS_BUSY;
      end else begin
        cr_status <= STATUS_OK;
      end
      cr_rdata <= register_rdata;
    end else if (table_done) begin
      cr_rdata <= ring_tbl_rdata;
    end else begin
      cr_rdata <= ring_cap_rdata;
    end
  end

  // TABLE AND CAPTURE ACCESS
  assign ring_tbl_we = access_we;
  assign ring_tbl_addr = access_addr[10:0];
  assign ring_tbl_wdata = access_wdata;
  assign ring_cap_sel = access_addr[10];
  assign ring_cap_addr = access_addr[9:0];

endmodule
