// Complex MAC lane: operand select and register in front of one complex multiplier.
module dpd_adapt_lane
  import dpd_tx_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = ADAPT_LANES
) (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               enable,
  input  logic               lag_mode,
  input  logic [2:0]         slot,              // cycle within the sample window
  input  logic [31:0]        lag_a,
  input  logic [31:0]        lag_b,
  input  logic [3*32-1:0]    forward_a,         // a_m of the newest sample, {I, Q}
  input  logic [3*32-1:0]    forward_gain,      // G_m[idx_m]
  input  logic [3*32-1:0]    backward_a,        // a_m of the sample whose error is ready
  input  logic [31:0]        error,
  output logic signed [32:0] p_i,
  output logic signed [32:0] p_q
);

  // OPERAND SELECT
  // Operation k = slot * LANES + LANE forms a_k * g_k for k = 0..2 and (a.q + j a.i) * e of
  // tap k - 3 for k = 3..5. The real and imaginary parts of the latter are -Im and Re of
  // conj(a) * e, and swapping the parts instead of negating one keeps -32768 exact.
  logic [31:0] select_a;
  logic [31:0] select_b;

  always_comb begin
    select_a = lag_a;
    select_b = lag_b;
    if (!lag_mode) begin
      for (int k = LANE; k < 6; k += LANES) begin
        if (slot == 3'(k / LANES)) begin
          if (k < 3) begin
            select_a = forward_a[32*k +: 32];
            select_b = forward_gain[32*k +: 32];
          end else begin
            select_a = {backward_a[32*(k-3) +: 16], backward_a[32*(k-3) + 16 +: 16]};
            select_b = error;
          end
        end
      end
    end
  end

  // OPERAND REGISTERS
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  logic clk_operand;

  dpd_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gclk        (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_a <= select_a;
    operand_b <= select_b;
  end

  // MULTIPLIER
  dpd_cmul u_cmul (
    .clk (clk),
    .a_i (operand_a[31:16]),
    .a_q (operand_a[15:0]),
    .b_i (operand_b[31:16]),
    .b_q (operand_b[15:0]),
    .p_i (p_i),
    .p_q (p_q)
  );

endmodule
