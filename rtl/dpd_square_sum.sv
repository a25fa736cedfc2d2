// Exact sum of two squares a^2 + b^2, pipelined over three stages like the complex multiplier.
module dpd_square_sum (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic [31:0]        sum
);

  // SQUARE OF A FOLDED VALUE
  // With y = x ^ s for the sign s, |x| = y + s and x^2 = y^2 + s (2y + 1), so y needs only 15 bits
  // and -32768 needs no 17th bit. Row i is y[i] (2^2i + y[14:i+1] 2^(2i+1)), which counts every
  // cross product y[i] y[j] once, at twice its weight. The columns below and above bit 16 are
  // summed apart, as {high, low} with the square high * 2^16 + low, to keep the carry chains short.
  function automatic logic [34:0] square(input logic [14:0] folded, input logic sign);
    logic [30:0] row;
    logic [19:0] low;
    logic [14:0] high;
    low = 20'({folded, 1'b1} & {16{sign}});
    high = '0;
    for (int i = 0; i < 15; i++) begin
      row = (31'({folded >> (i + 1), 2'b01}) & {31{folded[i]}}) << (2*i);
      low = low + 20'(row[15:0]);
      high = high + row[30:16];
    end
    square = {high, low};
  endfunction

  // STAGE 1 FOLD
  logic [14:0] a_folded;
  logic [14:0] b_folded;
  logic        a_sign;
  logic        b_sign;

  always_ff @(posedge clk) begin
    a_folded <= a[14:0] ^ {15{a[15]}};
    b_folded <= b[14:0] ^ {15{b[15]}};
    a_sign <= a[15];
    b_sign <= b[15];
  end

  // STAGE 2 SQUARES
  // Each square is at most 2^30, so its high part stays below 2^15.
  logic [14:0] a_high;
  logic [19:0] a_low;
  logic [14:0] b_high;
  logic [19:0] b_low;

  always_ff @(posedge clk) begin
    {a_high, a_low} <= square(a_folded, a_sign);
    {b_high, b_low} <= square(b_folded, b_sign);
  end

  // STAGE 3 SUM
  always_ff @(posedge clk) begin
    sum <= {1'b0, a_high, 16'd0} + 32'(a_low) + {1'b0, b_high, 16'd0} + 32'(b_low);
  end

endmodule
