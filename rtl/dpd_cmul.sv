// Exact complex product from three real products, pipelined over three stages.
module dpd_cmul (
  input  logic               clk,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] p_i,
  output logic signed [32:0] p_q
);

  // RADIX-4 BOOTH DIGITS
  // Digit j of a 16-bit multiplier is -2 m[2j+1] + m[2j] + m[2j-1], kept as {negative, two, one}
  // in bits 3j+2 to 3j.
  function automatic logic [23:0] booth_digits(input logic [15:0] multiplier);
    logic [16:0] bits;
    bits = {multiplier, 1'b0};
    for (int j = 0; j < 8; j++) begin
      booth_digits[3*j] = bits[2*j+1] ^ bits[2*j];
      booth_digits[3*j+1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      booth_digits[3*j+2] = bits[2*j+2];
    end
  endfunction

  // BOOTH PRODUCT
  // A row is the 18-bit multiple, inverted for a negative digit with the missing 1 added at its
  // lowest weight. Inverting the sign bit of every row makes the rows unsigned, and ROW_BIAS takes
  // back the 2^17 that this adds to each of the eight rows (modulo 2^33). The columns below and
  // above bit 16 are summed apart, as {high, low} with the product high * 2^16 + low, to keep the
  // carry chains of this stage short.
  localparam logic [32:0] ROW_BIAS = 33'h1_5556_0000;

  function automatic logic [36:0] booth_product(input logic [23:0] digits, input logic signed [16:0] multiplicand);
    logic [17:0] multiple;
    logic [17:0] row;
    logic [32:0] shifted;
    logic [19:0] low;
    logic [16:0] high;
    low = '0;
    high = ROW_BIAS[32:16];
    for (int j = 0; j < 8; j++) begin
      case (digits[3*j +: 2])
        2'b01: multiple = 18'(multiplicand);
        2'b10: multiple = 18'(multiplicand) << 1;
        default: multiple = '0;
      endcase
      row = multiple ^ {18{digits[3*j+2]}};
      shifted = 33'({~row[17], row[16:0]}) << (2*j);
      low = low + 20'(shifted[15:0]) + (20'(digits[3*j+2]) << (2*j));
      high = high + shifted[32:16];
    end
    booth_product = {high, low};
  endfunction

  // STAGE 1 PRE-ADDERS AND DIGITS
  // (a_i + j a_q)(b_i + j b_q) has the real part k1 - k3 and the imaginary part k1 + k2, with
  // k1 = b_i (a_i + a_q), k2 = a_i (b_q - b_i) and k3 = a_q (b_i + b_q).
  logic signed [16:0] a_sum;
  logic signed [16:0] b_difference;
  logic signed [16:0] b_sum;
  logic [23:0]        b_i_digits;
  logic [23:0]        a_i_digits;
  logic [23:0]        a_q_digits;

  always_ff @(posedge clk) begin
    a_sum <= 17'(a_i) + 17'(a_q);
    b_difference <= 17'(b_q) - 17'(b_i);
    b_sum <= 17'(b_i) + 17'(b_q);
    b_i_digits <= booth_digits(b_i);
    a_i_digits <= booth_digits(a_i);
    a_q_digits <= booth_digits(a_q);
  end

  // STAGE 2 PRODUCTS
  // Each product is at most 2^31 in magnitude, so 33 bits hold it exactly.
  logic [16:0] k1_high;
  logic [19:0] k1_low;
  logic [16:0] k2_high;
  logic [19:0] k2_low;
  logic [16:0] k3_high;
  logic [19:0] k3_low;

  always_ff @(posedge clk) begin
    {k1_high, k1_low} <= booth_product(b_i_digits, a_sum);
    {k2_high, k2_low} <= booth_product(a_i_digits, b_difference);
    {k3_high, k3_low} <= booth_product(a_q_digits, b_sum);
  end

  // STAGE 3 POST-ADDERS
  always_ff @(posedge clk) begin
    p_i <= {k1_high, 16'd0} + 33'(k1_low) - {k3_high, 16'd0} - 33'(k3_low);
    p_q <= {k1_high, 16'd0} + 33'(k1_low) + {k2_high, 16'd0} + 33'(k2_low);
  end

endmodule
