// Ring read of one captured sample, served in a cycle that the buffer has free.
module dpd_capture_ring
  import dpd_tx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              ring_cap_req,
  input  logic              ring_cap_sel,       // 0 reference, 1 feedback
  input  logic [9:0]        ring_cap_addr,      // sample index
  output logic              ring_cap_ack,
  output logic [31:0]       ring_cap_rdata,

  output logic              ref_req,
  output logic              fb_req,
  output logic [CAP_AW-1:0] word_addr,
  input  logic              ref_grant,
  input  logic              fb_grant,
  input  logic [63:0]       ref_rdata,
  input  logic [63:0]       fb_rdata
);

  logic                        issued;                 // read granted, data not yet back
  logic [CAP_READ_LATENCY-1:0] flight;
  logic                        want;
  logic                        data_ready;

  assign want = ring_cap_req && !ring_cap_ack && !issued;
  assign ref_req = want && !ring_cap_sel;
  assign fb_req = want && ring_cap_sel;
  assign word_addr = ring_cap_addr[9:1];
  assign data_ready = flight[CAP_READ_LATENCY-1];

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      flight <= '0;
      ring_cap_ack <= 1'b0;
    end else begin
      flight <= {flight[CAP_READ_LATENCY-2:0], ref_grant || fb_grant};
      if (ref_grant || fb_grant) begin
        issued <= 1'b1;
      end
      if (data_ready) begin
        issued <= 1'b0;
        ring_cap_ack <= 1'b1;
      end else if (!ring_cap_req) begin
        ring_cap_ack <= 1'b0;
      end
    end
  end

  // SAMPLE SELECT
  logic [63:0] word;

  assign word = ring_cap_sel ? fb_rdata : ref_rdata;

  logic clk_read;

  dpd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (data_ready),
    .test_enable (test_mode),
    .gclk        (clk_read)
  );

  always_ff @(posedge clk_read) begin
    ring_cap_rdata <= ring_cap_addr[0] ? word[63:32] : word[31:0];
  end

endmodule
