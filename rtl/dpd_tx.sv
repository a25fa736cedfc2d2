// Predistorting bandpass sigma-delta transmit chain with its capture, adaptation and ring node.
module dpd_tx
  import dpd_tx_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic [15:0] bb_i,
  input  logic [15:0] bb_q,
  input  logic        bb_valid,
  output logic        bb_ready,
  input  logic        bb_slot,
  input  logic        bb_slot_tx,

  output logic [7:0]  ser_data,

  input  logic [31:0] obs_data,
  input  logic        obs_valid,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic [15:0] scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic clk_ctl;                        // fifth trunk leg, always enabled
  logic clk_tbl;
  logic clk_mod;
  logic clk_cap;
  logic clk_adp;
  logic clk_obs_gated;

  logic core_rst_n;
  logic obs_rst_n;
  logic ring_rst_n;

  logic ctl_leg_enable;
  logic gate_en_tbl;
  logic gate_en_mod;
  logic gate_en_cap;
  logic gate_en_adp;
  logic gate_en_obs;                    // clk_core domain
  logic gate_en_obs_sync;

  // Set asynchronously by the core reset, so the controller leg always runs after a reset.
  dpd_leg_enable u_ctl_leg_enable (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .enable  (ctl_leg_enable)
  );

  dpd_clock_gate u_gate_ctl (.clk(clk_core), .enable(ctl_leg_enable), .test_enable(test_mode), .gclk(clk_ctl));
  dpd_clock_gate u_gate_tbl (.clk(clk_core), .enable(gate_en_tbl),    .test_enable(test_mode), .gclk(clk_tbl));
  dpd_clock_gate u_gate_mod (.clk(clk_core), .enable(gate_en_mod),    .test_enable(test_mode), .gclk(clk_mod));
  dpd_clock_gate u_gate_cap (.clk(clk_core), .enable(gate_en_cap),    .test_enable(test_mode), .gclk(clk_cap));
  dpd_clock_gate u_gate_adp (.clk(clk_core), .enable(gate_en_adp),    .test_enable(test_mode), .gclk(clk_adp));

  dpd_reset_sync u_rst_core (.clk(clk_ctl),  .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_rst_n));
  dpd_reset_sync u_rst_obs  (.clk(clk_obs),  .rst_in_n(rst_obs_n),  .test_mode(test_mode), .rst_out_n(obs_rst_n));
  dpd_reset_sync u_rst_ring (.clk(clk_ring), .rst_in_n(rst_ring_n), .test_mode(test_mode), .rst_out_n(ring_rst_n));

  // An obs reset opens the obs gate, so the obs side clears while it is in reset.
  dpd_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_obs_gate (
    .clk    (clk_obs),
    .rst_n  (obs_rst_n),
    .d      (gate_en_obs),
    .q      (gate_en_obs_sync)
  );

  dpd_clock_gate u_gate_obs (.clk(clk_obs), .enable(gate_en_obs_sync), .test_enable(test_mode), .gclk(clk_obs_gated));

  // CONTROLLER TO REGIONS
  logic        window;
  logic        ser_idle;
  logic        ser_invert;
  logic        pd_active;
  logic        init_req;
  logic        init_ack;
  logic        swap_req;
  logic        swap_ack;
  logic        refresh_req;
  logic        refresh_ack;
  logic        pass_req;
  logic        pass_ack;
  logic        cap_req;
  logic        cap_ack;
  logic [3:0]  mu_shift;
  logic [1:0]  pass_lag;
  logic [31:0] pass_error;
  logic        table_role;
  logic        ingress_underrun;

  // feedback capture handshake, obs side
  logic        fb_req;                  // clk_core
  logic [LOOP_DELAY_W-1:0] loop_delay;  // clk_core, static while fb_req is high
  logic        fb_ack;                  // clk_obs
  logic        fb_idle;                 // clk_obs

  // ring access to tables and captures
  logic        ring_tbl_req;
  logic        ring_tbl_we;
  logic [10:0] ring_tbl_addr;
  logic [31:0] ring_tbl_wdata;
  logic        ring_tbl_ack;
  logic [31:0] ring_tbl_rdata;
  logic        ring_cap_req;
  logic        ring_cap_sel;
  logic [9:0]  ring_cap_addr;
  logic        ring_cap_ack;
  logic [31:0] ring_cap_rdata;

  // ring node to core crossing
  logic        rc_req;                  // clk_ring
  logic        rc_we;
  logic [15:0] rc_addr;
  logic [31:0] rc_wdata;
  logic        cr_ack;                  // clk_core
  logic [1:0]  cr_status;
  logic [31:0] cr_rdata;

  // DATAPATH
  logic [1:0]  sample_phase;
  logic        x_valid;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic        z_valid;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic [PHASES*INTERP_W-1:0] u_data;

  // adaptation to tables and captures
  logic [TABLES-1:0]          adp_tbl_req;
  logic [TABLES-1:0]          adp_tbl_we;
  logic [TABLES*TABLE_AW-1:0] adp_tbl_addr;
  logic [TABLES*32-1:0]       adp_tbl_wdata;
  logic [TABLES*32-1:0]       tbl_adp_rdata;
  logic                       adp_ref_req;
  logic [CAP_AW-1:0]          adp_ref_addr;
  logic [63:0]                ref_adp_rdata;
  logic                       adp_fb_req;
  logic [CAP_AW-1:0]          adp_fb_addr;
  logic [63:0]                fb_adp_rdata;

  // CONTROLLER
  dpd_controller u_controller (
    .clk             (clk_ctl),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bb_slot         (bb_slot),
    .bb_slot_tx      (bb_slot_tx),
    .gate_en_tbl     (gate_en_tbl),
    .gate_en_mod     (gate_en_mod),
    .gate_en_cap     (gate_en_cap),
    .gate_en_adp     (gate_en_adp),
    .gate_en_obs     (gate_en_obs),
    .window          (window),
    .ser_idle        (ser_idle),
    .ser_invert      (ser_invert),
    .pd_active       (pd_active),
    .init_req        (init_req),
    .init_ack        (init_ack),
    .swap_req        (swap_req),
    .swap_ack        (swap_ack),
    .table_role      (table_role),
    .ingress_underrun(ingress_underrun),
    .refresh_req     (refresh_req),
    .refresh_ack     (refresh_ack),
    .pass_req        (pass_req),
    .pass_ack        (pass_ack),
    .pass_lag        (pass_lag),
    .pass_error      (pass_error),
    .mu_shift        (mu_shift),
    .cap_req         (cap_req),
    .cap_ack         (cap_ack),
    .fb_req          (fb_req),
    .loop_delay      (loop_delay),
    .fb_ack          (fb_ack),
    .fb_idle         (fb_idle),
    .ring_tbl_req    (ring_tbl_req),
    .ring_tbl_we     (ring_tbl_we),
    .ring_tbl_addr   (ring_tbl_addr),
    .ring_tbl_wdata  (ring_tbl_wdata),
    .ring_tbl_ack    (ring_tbl_ack),
    .ring_tbl_rdata  (ring_tbl_rdata),
    .ring_cap_req    (ring_cap_req),
    .ring_cap_sel    (ring_cap_sel),
    .ring_cap_addr   (ring_cap_addr),
    .ring_cap_ack    (ring_cap_ack),
    .ring_cap_rdata  (ring_cap_rdata),
    .rc_req          (rc_req),
    .rc_we           (rc_we),
    .rc_addr         (rc_addr),
    .rc_wdata        (rc_wdata),
    .cr_ack          (cr_ack),
    .cr_status       (cr_status),
    .cr_rdata        (cr_rdata)
  );

  // TABLES AND PREDISTORTER
  dpd_ingress u_ingress (
    .clk             (clk_tbl),
    .rst_n           (core_rst_n),
    .bb_i            (bb_i),
    .bb_q            (bb_q),
    .bb_valid        (bb_valid),
    .bb_ready        (bb_ready),
    .window          (window),
    .sample_phase    (sample_phase),
    .x_valid         (x_valid),
    .x_i             (x_i),
    .x_q             (x_q),
    .underrun        (ingress_underrun)
  );

  dpd_predistorter u_predistorter (
    .clk             (clk_tbl),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .pd_active       (pd_active),
    .sample_phase    (sample_phase),
    .x_valid         (x_valid),
    .x_i             (x_i),
    .x_q             (x_q),
    .init_req        (init_req),
    .init_ack        (init_ack),
    .swap_req        (swap_req),
    .swap_ack        (swap_ack),
    .table_role      (table_role),
    .adp_tbl_req     (adp_tbl_req),
    .adp_tbl_we      (adp_tbl_we),
    .adp_tbl_addr    (adp_tbl_addr),
    .adp_tbl_wdata   (adp_tbl_wdata),
    .tbl_adp_rdata   (tbl_adp_rdata),
    .ring_tbl_req    (ring_tbl_req),
    .ring_tbl_we     (ring_tbl_we),
    .ring_tbl_addr   (ring_tbl_addr),
    .ring_tbl_wdata  (ring_tbl_wdata),
    .ring_tbl_ack    (ring_tbl_ack),
    .ring_tbl_rdata  (ring_tbl_rdata),
    .z_valid         (z_valid),
    .z_i             (z_i),
    .z_q             (z_q)
  );

  // INTERPOLATOR AND MODULATOR
  dpd_interpolator u_interpolator (
    .clk             (clk_mod),
    .rst_n           (core_rst_n),
    .z_valid         (z_valid),
    .z_i             (z_i),
    .z_q             (z_q),
    .u_data          (u_data)
  );

  dpd_modulator u_modulator (
    .clk             (clk_mod),
    .rst_n           (core_rst_n),
    .u_data          (u_data),
    .ser_idle        (ser_idle),
    .ser_invert      (ser_invert),
    .ser_data        (ser_data)
  );

  // CAPTURE
  dpd_capture u_capture (
    .clk             (clk_cap),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .clk_obs         (clk_obs_gated),
    .obs_rst_n       (obs_rst_n),
    .obs_data        (obs_data),
    .obs_valid       (obs_valid),
    .z_valid         (z_valid),
    .z_i             (z_i),
    .z_q             (z_q),
    .cap_req         (cap_req),
    .cap_ack         (cap_ack),
    .fb_req          (fb_req),
    .loop_delay      (loop_delay),
    .fb_ack          (fb_ack),
    .fb_idle         (fb_idle),
    .adp_ref_req     (adp_ref_req),
    .adp_ref_addr    (adp_ref_addr),
    .ref_adp_rdata   (ref_adp_rdata),
    .adp_fb_req      (adp_fb_req),
    .adp_fb_addr     (adp_fb_addr),
    .fb_adp_rdata    (fb_adp_rdata),
    .ring_cap_req    (ring_cap_req),
    .ring_cap_sel    (ring_cap_sel),
    .ring_cap_addr   (ring_cap_addr),
    .ring_cap_ack    (ring_cap_ack),
    .ring_cap_rdata  (ring_cap_rdata)
  );

  // ADAPTATION
  dpd_adaptation u_adaptation (
    .clk             (clk_adp),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .sample_phase    (sample_phase),
    .table_role      (table_role),
    .mu_shift        (mu_shift),
    .refresh_req     (refresh_req),
    .refresh_ack     (refresh_ack),
    .pass_req        (pass_req),
    .pass_ack        (pass_ack),
    .pass_lag        (pass_lag),
    .pass_error      (pass_error),
    .adp_tbl_req     (adp_tbl_req),
    .adp_tbl_we      (adp_tbl_we),
    .adp_tbl_addr    (adp_tbl_addr),
    .adp_tbl_wdata   (adp_tbl_wdata),
    .tbl_adp_rdata   (tbl_adp_rdata),
    .adp_ref_req     (adp_ref_req),
    .adp_ref_addr    (adp_ref_addr),
    .ref_adp_rdata   (ref_adp_rdata),
    .adp_fb_req      (adp_fb_req),
    .adp_fb_addr     (adp_fb_addr),
    .fb_adp_rdata    (fb_adp_rdata)
  );

  // RING NODE
  dpd_ring_node u_ring_node (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .rc_req          (rc_req),
    .rc_we           (rc_we),
    .rc_addr         (rc_addr),
    .rc_wdata        (rc_wdata),
    .cr_ack          (cr_ack),
    .cr_status       (cr_status),
    .cr_rdata        (cr_rdata)
  );

  // SCAN
  // The scan flow stitches the chains and drives these outputs.
  assign scan_out = '0;

endmodule
