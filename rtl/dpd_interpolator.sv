// Interpolator by 32 with fs/4 mixing from complex samples to eight real samples a cycle.
module dpd_interpolator
  import dpd_tx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       z_valid,
  input  logic [SAMPLE_W-1:0]        z_i,
  input  logic [SAMPLE_W-1:0]        z_q,
  output logic [PHASES*INTERP_W-1:0] u_data
);

  // SAMPLE SLOT
  // The slot is forced by every z_valid, so it is in step from the first sample on.
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (z_valid) begin
      slot <= 2'd1;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // HALF-BANDS
  logic signed [16:0] w_data;
  logic signed [14:0] v_i;
  logic signed [14:0] v_q;

  dpd_interp_hb1 u_hb1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .z_valid (z_valid),
    .z_i     (z_i),
    .z_q     (z_q),
    .slot    (slot),
    .w_data  (w_data)
  );

  dpd_interp_hb2 u_hb2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .slot_odd (slot[0]),
    .w_data   (w_data),
    .v_i      (v_i),
    .v_q      (v_q)
  );

  // CIC
  logic signed [14:0]         cic_in_i [1];
  logic signed [14:0]         cic_in_q [1];
  logic signed [17:0]         first_i [2];
  logic signed [17:0]         first_q [2];
  logic signed [20:0]         second_i [4];
  logic signed [20:0]         second_q [4];
  logic signed [INTERP_W-1:0] phase_even [4];
  logic signed [INTERP_W-1:0] phase_odd [4];

  assign cic_in_i[0] = v_i;
  assign cic_in_q[0] = v_q;

  dpd_interp_cic_stage #(.LANES(1), .IN_W(15)) u_cic_first_i (
    .clk   (clk),
    .rst_n (rst_n),
    .x     (cic_in_i),
    .y     (first_i)
  );

  dpd_interp_cic_stage #(.LANES(1), .IN_W(15)) u_cic_first_q (
    .clk   (clk),
    .rst_n (rst_n),
    .x     (cic_in_q),
    .y     (first_q)
  );

  dpd_interp_cic_stage #(.LANES(2), .IN_W(18)) u_cic_second_i (
    .clk   (clk),
    .rst_n (rst_n),
    .x     (first_i),
    .y     (second_i)
  );

  dpd_interp_cic_stage #(.LANES(2), .IN_W(18)) u_cic_second_q (
    .clk   (clk),
    .rst_n (rst_n),
    .x     (first_q),
    .y     (second_q)
  );

  dpd_interp_cic_even #(.IN_W(21)) u_cic_last_i (
    .clk   (clk),
    .rst_n (rst_n),
    .x     (second_i),
    .u     (phase_even)
  );

  dpd_interp_cic_odd #(.IN_W(21)) u_cic_last_q (
    .clk   (clk),
    .rst_n (rst_n),
    .x     (second_q),
    .u     (phase_odd)
  );

  // OUTPUT PHASES
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      u_data[24*i +: INTERP_W] = phase_even[i];
      u_data[24*i+INTERP_W +: INTERP_W] = phase_odd[i];
    end
  end

endmodule
