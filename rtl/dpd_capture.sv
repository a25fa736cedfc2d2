// Reference and feedback capture buffers with their writers and read ports.
module dpd_capture
  import dpd_tx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    clk_obs,
  input  logic                    obs_rst_n,

  input  logic [31:0]             obs_data,
  input  logic                    obs_valid,

  input  logic                    z_valid,
  input  logic [15:0]             z_i,
  input  logic [15:0]             z_q,

  input  logic                    cap_req,
  output logic                    cap_ack,
  input  logic                    fb_req,
  input  logic [LOOP_DELAY_W-1:0] loop_delay,
  output logic                    fb_ack,
  output logic                    fb_idle,

  input  logic                    adp_ref_req,
  input  logic [CAP_AW-1:0]       adp_ref_addr,
  output logic [63:0]             ref_adp_rdata,
  input  logic                    adp_fb_req,
  input  logic [CAP_AW-1:0]       adp_fb_addr,
  output logic [63:0]             fb_adp_rdata,

  input  logic                    ring_cap_req,
  input  logic                    ring_cap_sel,
  input  logic [9:0]              ring_cap_addr,
  output logic                    ring_cap_ack,
  output logic [31:0]             ring_cap_rdata
);

  // REFERENCE WRITER
  logic              ref_write_req;
  logic [CAP_AW-1:0] ref_write_addr;
  logic [63:0]       ref_write_data;

  dpd_ref_capture u_ref_capture (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .z_valid    (z_valid),
    .z_i        (z_i),
    .z_q        (z_q),
    .cap_req    (cap_req),
    .cap_ack    (cap_ack),
    .write_req  (ref_write_req),
    .write_addr (ref_write_addr),
    .write_data (ref_write_data)
  );

  // FEEDBACK WRITER
  logic              fb_write_enable;
  logic [CAP_AW-1:0] fb_write_addr;
  logic [63:0]       fb_write_data;

  dpd_fb_capture u_fb_capture (
    .clk          (clk_obs),
    .rst_n        (obs_rst_n),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .fb_req       (fb_req),
    .loop_delay   (loop_delay),
    .fb_ack       (fb_ack),
    .fb_idle      (fb_idle),
    .write_enable (fb_write_enable),
    .write_addr   (fb_write_addr),
    .write_data   (fb_write_data)
  );

  // RING READ
  logic              ring_ref_req;
  logic              ring_fb_req;
  logic [CAP_AW-1:0] ring_word_addr;
  logic              ring_ref_grant;
  logic              ring_fb_grant;

  dpd_capture_ring u_capture_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ring_cap_req   (ring_cap_req),
    .ring_cap_sel   (ring_cap_sel),
    .ring_cap_addr  (ring_cap_addr),
    .ring_cap_ack   (ring_cap_ack),
    .ring_cap_rdata (ring_cap_rdata),
    .ref_req        (ring_ref_req),
    .fb_req         (ring_fb_req),
    .word_addr      (ring_word_addr),
    .ref_grant      (ring_ref_grant),
    .fb_grant       (ring_fb_grant),
    .ref_rdata      (ref_adp_rdata),
    .fb_rdata       (fb_adp_rdata)
  );

  // REFERENCE BUFFER
  logic [CAP_MACROS-1:0]    ref_enable;
  logic                     ref_write;
  logic [6:0]               ref_addr;
  logic [CAP_MACROS*64-1:0] ref_rdata;

  dpd_capture_port u_ref_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_req    (ref_write_req),
    .write_addr   (ref_write_addr),
    .adp_req      (adp_ref_req),
    .adp_addr     (adp_ref_addr),
    .ring_req     (ring_ref_req),
    .ring_addr    (ring_word_addr),
    .ring_grant   (ring_ref_grant),
    .macro_enable (ref_enable),
    .macro_write  (ref_write),
    .macro_addr   (ref_addr),
    .macro_rdata  (ref_rdata),
    .rdata        (ref_adp_rdata)
  );

  for (genvar m = 0; m < CAP_MACROS; m++) begin : g_ref_ram
    dpd_ref_ram u_ram (
      .clk          (clk),
      .enable       (ref_enable[m]),
      .write_enable (ref_write),
      .address      (ref_addr),
      .write_data   (ref_write_data),
      .read_data    (ref_rdata[m*64 +: 64])
    );
  end

  // FEEDBACK BUFFER
  // Written on clk_obs and read on clk. The adaptation reads only after fb_ack has crossed,
  // and a ring read during a capture may see either word of a row written on the same edge.
  logic [CAP_MACROS-1:0]    fb_read_enable;
  logic [6:0]               fb_read_addr;
  logic [CAP_MACROS*64-1:0] fb_rdata;
  logic [CAP_MACROS-1:0]    fb_write_select;

  dpd_capture_port u_fb_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_req    (1'b0),
    .write_addr   ('0),
    .adp_req      (adp_fb_req),
    .adp_addr     (adp_fb_addr),
    .ring_req     (ring_fb_req),
    .ring_addr    (ring_word_addr),
    .ring_grant   (ring_fb_grant),
    .macro_enable (fb_read_enable),
    .macro_write  (),
    .macro_addr   (fb_read_addr),
    .macro_rdata  (fb_rdata),
    .rdata        (fb_adp_rdata)
  );

  assign fb_write_select = fb_write_enable ? CAP_MACROS'(1) << fb_write_addr[CAP_AW-1:7] : '0;

  for (genvar m = 0; m < CAP_MACROS; m++) begin : g_fb_ram
    dpd_fb_ram u_ram (
      .write_clk     (clk_obs),
      .write_enable  (fb_write_select[m]),
      .write_address (fb_write_addr[6:0]),
      .write_data    (fb_write_data),
      .read_clk      (clk),
      .read_enable   (fb_read_enable[m]),
      .read_address  (fb_read_addr),
      .read_data     (fb_rdata[m*64 +: 64])
    );
  end

endmodule
