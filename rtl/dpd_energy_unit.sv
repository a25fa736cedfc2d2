// Sum of squares |a|^2 on a complex multiplier, with the pass error accumulator.
module dpd_energy_unit (
  input  logic        clk,
  input  logic        enable,
  input  logic        lag_mode,
  input  logic [31:0] lag_a,
  input  logic [31:0] error,
  input  logic        clear,
  input  logic        accumulate,
  output logic [32:0] square_sum,
  output logic [24:0] error_energy
);

  // OPERAND REGISTER
  logic [31:0] operand;

  always_ff @(posedge clk) begin
    if (enable) begin
      operand <= lag_mode ? lag_a : error;
    end
  end

  // MULTIPLIER
  // a * (a.q + j a.i) has the imaginary part a.i^2 + a.q^2; the real part is zero and unused.
  logic signed [32:0] unused_real;
  logic signed [32:0] imaginary;

  dpd_cmul u_cmul (
    .clk (clk),
    .a_i (operand[31:16]),
    .a_q (operand[15:0]),
    .b_i (operand[15:0]),
    .b_q (operand[31:16]),
    .p_i (unused_real),
    .p_q (imaginary)
  );

  assign square_sum = imaginary;

  // ERROR ENERGY
  // Each term is at most 2^15 and 1020 terms stay below 2^25, so the 32-bit clamp is never reached.
  always_ff @(posedge clk) begin
    if (clear) begin
      error_energy <= '0;
    end else if (accumulate) begin
      error_energy <= error_energy + 25'(imaginary[31:16]);
    end
  end

endmodule
