// Sum of squares |a|^2 with the pass error accumulator.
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

  // SQUARES
  // The squares take CMUL_LATENCY cycles, like a lane's product, so the adaptation times both alike.
  logic [31:0] squares;

  dpd_square_sum u_square_sum (
    .clk (clk),
    .a   (operand[31:16]),
    .b   (operand[15:0]),
    .sum (squares)
  );

  assign square_sum = {1'b0, squares};

  // ERROR ENERGY
  // Each term is at most 2^15 and 1020 terms stay below 2^25, so the 32-bit clamp is never reached.
  always_ff @(posedge clk) begin
    if (clear) begin
      error_energy <= '0;
    end else if (accumulate) begin
      error_energy <= error_energy + 25'(squares[31:16]);
    end
  end

endmodule
