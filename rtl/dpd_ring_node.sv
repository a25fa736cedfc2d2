// Register ring node: takes requests for this block, forwards the rest, answers in gaps.
module dpd_ring_node
  import dpd_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        rc_req,
  output logic        rc_we,
  output logic [15:0] rc_addr,
  output logic [31:0] rc_wdata,
  input  logic        cr_ack,
  input  logic [1:0]  cr_status,
  input  logic [31:0] cr_rdata
);

  // PARSER
  logic       outstanding;
  logic       forward_valid;
  logic       forward_first;
  logic [7:0] forward_data;
  logic       request_end;
  logic       request_good;
  logic       request_busy;
  logic       request_write;
  logic [3:0] request_tag;

  dpd_ring_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .outstanding   (outstanding),
    .forward_valid (forward_valid),
    .forward_first (forward_first),
    .forward_data  (forward_data),
    .request_end   (request_end),
    .request_good  (request_good),
    .request_busy  (request_busy),
    .request_write (request_write),
    .request_tag   (request_tag),
    .request_addr  (rc_addr),
    .request_wdata (rc_wdata)
  );

  // DECISION
  // A malformed request answers error even while another is outstanding.
  logic       accept;
  logic       immediate_valid;
  logic [1:0] immediate_status;

  assign accept = request_end && request_good && !request_busy;
  assign immediate_valid = request_end && !(request_good && !request_busy);
  assign immediate_status = request_good ? STATUS_BUSY : STATUS_ERROR;

  // CORE CROSSING
  logic        response_ready;
  logic [1:0]  response_status;
  logic [3:0]  response_tag;
  logic        response_read;
  logic [31:0] response_data;
  logic        response_sent;

  dpd_ring_crossing u_crossing (
    .clk             (clk),
    .rst_n           (rst_n),
    .accept          (accept),
    .accept_write    (request_write),
    .accept_tag      (request_tag),
    .response_sent   (response_sent),
    .outstanding     (outstanding),
    .response_ready  (response_ready),
    .response_status (response_status),
    .response_tag    (response_tag),
    .response_read   (response_read),
    .response_data   (response_data),
    .rc_req          (rc_req),
    .rc_we           (rc_we),
    .cr_ack          (cr_ack),
    .cr_status       (cr_status),
    .cr_rdata        (cr_rdata)
  );

  // OUTPUT
  dpd_ring_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .forward_valid    (forward_valid),
    .forward_first    (forward_first),
    .forward_data     (forward_data),
    .access_ready     (response_ready),
    .access_status    (response_status),
    .access_tag       (response_tag),
    .access_read      (response_read),
    .access_data      (response_data),
    .access_sent      (response_sent),
    .immediate_valid  (immediate_valid),
    .immediate_status (immediate_status),
    .immediate_tag    (request_tag),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid)
  );

endmodule
