// Gate controller, adaptation sequence, register file and core end of the ring crossing.
module dpd_controller
  import dpd_tx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    bb_slot,
  input  logic                    bb_slot_tx,

  output logic                    gate_en_tbl,
  output logic                    gate_en_mod,
  output logic                    gate_en_cap,
  output logic                    gate_en_adp,
  output logic                    gate_en_obs,
  output logic                    window,
  output logic                    ser_idle,
  output logic                    pd_active,
  output logic                    ser_invert,

  output logic                    init_req,
  input  logic                    init_ack,
  output logic                    swap_req,
  input  logic                    swap_ack,
  input  logic                    table_role,
  input  logic                    ingress_underrun,

  output logic                    refresh_req,
  input  logic                    refresh_ack,
  output logic                    pass_req,
  input  logic                    pass_ack,
  input  logic [1:0]              pass_lag,
  input  logic [31:0]             pass_error,
  output logic [3:0]              mu_shift,

  output logic                    cap_req,
  input  logic                    cap_ack,
  output logic                    fb_req,
  output logic [LOOP_DELAY_W-1:0] loop_delay,
  input  logic                    fb_ack,
  input  logic                    fb_idle,

  output logic                    ring_tbl_req,
  output logic                    ring_tbl_we,
  output logic [10:0]             ring_tbl_addr,
  output logic [31:0]             ring_tbl_wdata,
  input  logic                    ring_tbl_ack,
  input  logic [31:0]             ring_tbl_rdata,
  output logic                    ring_cap_req,
  output logic                    ring_cap_sel,
  output logic [9:0]              ring_cap_addr,
  input  logic                    ring_cap_ack,
  input  logic [31:0]             ring_cap_rdata,

  input  logic                    rc_req,
  input  logic                    rc_we,
  input  logic [15:0]             rc_addr,
  input  logic [31:0]             rc_wdata,
  output logic                    cr_ack,
  output logic [1:0]              cr_status,
  output logic [31:0]             cr_rdata
);

  // INTERNAL SIGNALS
  logic                    slot_strobe;
  logic                    transmit;
  logic                    gates_open;
  logic                    access_open;
  logic                    init_done;
  logic                    init_finished;
  logic                    adapt_enable;
  logic                    table_claim;
  logic                    shadow_busy;
  logic                    update_ready;
  logic                    capture_wanted;
  logic                    capture_running;
  logic                    capture_idle;
  logic                    capture_complete;
  logic [15:0]             pass_count;
  logic [15:0]             swap_count;
  logic [15:0]             abandon_count;
  logic [1:0]              last_lag;
  logic [31:0]             last_error;
  logic [LOOP_DELAY_W-1:0] loop_delay_setting;
  logic                    register_write;
  logic [2:0]              register_index;
  logic [31:0]             access_wdata;
  logic [31:0]             register_rdata;

  // SLOT SEQUENCER
  dpd_slot_sequencer u_slot_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .bb_slot        (bb_slot),
    .bb_slot_tx     (bb_slot_tx),
    .init_finished  (init_finished),
    .slot_strobe    (slot_strobe),
    .transmit       (transmit),
    .window         (window),
    .ser_idle       (ser_idle),
    .gates_open     (gates_open),
    .access_open    (access_open),
    .gate_en_tbl    (gate_en_tbl),
    .gate_en_mod    (gate_en_mod),
    .gate_en_cap    (gate_en_cap),
    .gate_en_adp    (gate_en_adp),
    .gate_en_obs    (gate_en_obs)
  );

  // ADAPTATION SEQUENCE
  dpd_adapt_control u_adapt_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .adapt_enable     (adapt_enable),
    .slot_strobe      (slot_strobe),
    .table_claim      (table_claim),
    .init_req         (init_req),
    .init_ack         (init_ack),
    .init_done        (init_done),
    .init_finished    (init_finished),
    .swap_req         (swap_req),
    .swap_ack         (swap_ack),
    .refresh_req      (refresh_req),
    .refresh_ack      (refresh_ack),
    .pass_req         (pass_req),
    .pass_ack         (pass_ack),
    .pass_lag         (pass_lag),
    .pass_error       (pass_error),
    .capture_wanted   (capture_wanted),
    .capture_running  (capture_running),
    .capture_idle     (capture_idle),
    .capture_complete (capture_complete),
    .update_ready     (update_ready),
    .shadow_busy      (shadow_busy),
    .pass_count       (pass_count),
    .swap_count       (swap_count),
    .last_lag         (last_lag),
    .last_error       (last_error)
  );

  // CAPTURE REQUESTS
  dpd_capture_request u_capture_request (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .capture_wanted     (capture_wanted),
    .transmit           (transmit),
    .window             (window),
    .gates_open         (gates_open),
    .loop_delay_setting (loop_delay_setting),
    .cap_req            (cap_req),
    .cap_ack            (cap_ack),
    .fb_req             (fb_req),
    .loop_delay         (loop_delay),
    .fb_ack             (fb_ack),
    .fb_idle            (fb_idle),
    .capture_running    (capture_running),
    .capture_idle       (capture_idle),
    .capture_complete   (capture_complete),
    .abandon_count      (abandon_count)
  );

  // REGISTER FILE
  dpd_regfile u_regfile (
    .clk                (clk),
    .rst_n              (rst_n),
    .register_write     (register_write),
    .register_index     (register_index),
    .write_data         (access_wdata),
    .read_data          (register_rdata),
    .init_done          (init_done),
    .table_role         (table_role),
    .update_ready       (update_ready),
    .pass_running       (pass_req),
    .capture_running    (capture_running),
    .gates_open         (gates_open),
    .ingress_underrun   (ingress_underrun),
    .shadow_busy        (shadow_busy),
    .last_lag           (last_lag),
    .last_error         (last_error),
    .pass_count         (pass_count),
    .swap_count         (swap_count),
    .abandon_count      (abandon_count),
    .adapt_enable       (adapt_enable),
    .loop_delay_setting (loop_delay_setting),
    .pd_active          (pd_active),
    .mu_shift           (mu_shift),
    .ser_invert         (ser_invert)
  );

  // RING CROSSING
  dpd_ring_core_port u_ring_core_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .rc_req         (rc_req),
    .rc_we          (rc_we),
    .rc_addr        (rc_addr),
    .rc_wdata       (rc_wdata),
    .cr_ack         (cr_ack),
    .cr_status      (cr_status),
    .cr_rdata       (cr_rdata),
    .access_open    (access_open),
    .shadow_busy    (shadow_busy),
    .table_claim    (table_claim),
    .register_write (register_write),
    .register_index (register_index),
    .access_wdata   (access_wdata),
    .register_rdata (register_rdata),
    .ring_tbl_req   (ring_tbl_req),
    .ring_tbl_we    (ring_tbl_we),
    .ring_tbl_addr  (ring_tbl_addr),
    .ring_tbl_wdata (ring_tbl_wdata),
    .ring_tbl_ack   (ring_tbl_ack),
    .ring_tbl_rdata (ring_tbl_rdata),
    .ring_cap_req   (ring_cap_req),
    .ring_cap_sel   (ring_cap_sel),
    .ring_cap_addr  (ring_cap_addr),
    .ring_cap_ack   (ring_cap_ack),
    .ring_cap_rdata (ring_cap_rdata)
  );

endmodule
