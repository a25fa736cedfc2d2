// Exact complex product, pipelined over three stages on byte products of the operands.
module dpd_cmul (
  input  logic               clk,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] p_i,
  output logic signed [32:0] p_q
);

  // Byte products of a*b: high bytes signed, low bytes unsigned.
  typedef struct packed {
    logic signed [15:0] high_high;
    logic signed [16:0] high_low;
    logic signed [16:0] low_high;
    logic        [15:0] low_low;
  } byte_products_t;

  function automatic byte_products_t byte_products(input logic signed [15:0] a, input logic signed [15:0] b);
    byte_products.high_high = $signed(a[15:8]) * $signed(b[15:8]);
    byte_products.high_low = $signed(a[15:8]) * $signed({1'b0, b[7:0]});
    byte_products.low_high = $signed({1'b0, a[7:0]}) * $signed(b[15:8]);
    byte_products.low_low = a[7:0] * b[7:0];
  endfunction

  // STAGE 1 BYTE PRODUCTS
  byte_products_t ii;
  byte_products_t qq;
  byte_products_t iq;
  byte_products_t qi;

  always_ff @(posedge clk) begin
    ii <= byte_products(a_i, b_i);
    qq <= byte_products(a_q, b_q);
    iq <= byte_products(a_i, b_q);
    qi <= byte_products(a_q, b_i);
  end

  // STAGE 2 SUMS BY WEIGHT
  logic signed [16:0] real_high;        // weight 2^16
  logic signed [18:0] real_middle;      // weight 2^8
  logic signed [17:0] real_low;
  logic signed [16:0] imag_high;
  logic signed [18:0] imag_middle;
  logic signed [17:0] imag_low;

  always_ff @(posedge clk) begin
    real_high <= 17'(ii.high_high) - 17'(qq.high_high);
    real_middle <= 19'(ii.high_low) + 19'(ii.low_high) - 19'(qq.high_low) - 19'(qq.low_high);
    real_low <= $signed({2'b00, ii.low_low}) - $signed({2'b00, qq.low_low});
    imag_high <= 17'(iq.high_high) + 17'(qi.high_high);
    imag_middle <= 19'(iq.high_low) + 19'(iq.low_high) + 19'(qi.high_low) + 19'(qi.low_high);
    imag_low <= $signed({2'b00, iq.low_low}) + $signed({2'b00, qi.low_low});
  end

  // STAGE 3 RECOMBINE
  always_ff @(posedge clk) begin
    p_i <= 33'(real_high) * 33'sd65536 + 33'(real_middle) * 33'sd256 + 33'(real_low);
    p_q <= 33'(imag_high) * 33'sd65536 + 33'(imag_middle) * 33'sd256 + 33'(imag_low);
  end

endmodule
