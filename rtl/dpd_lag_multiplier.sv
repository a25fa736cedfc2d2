// Sequential 44 x 22 bit unsigned multiplier, two multiplier bits a cycle.
module dpd_lag_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [43:0] multiplicand,
  input  logic [21:0] multiplier,
  output logic [43:0] multiplicand_q,
  output logic [65:0] product
);

  logic [3:0]  count;                           // digits left
  logic [21:0] digits;
  logic [43:0] high;
  logic [21:0] low;
  logic [45:0] sum;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 4'd11;
    end else if (count != '0) begin
      count <= count - 4'd1;
    end
  end

  // DIGIT MULTIPLE
  // The multiplicand and its double enter one three-input sum under the two digit bits, so a
  // digit of 3 needs no stored triple.
  assign sum = {2'b00, high} + ({2'b00, multiplicand_q} & {46{digits[0]}}) + ({1'b0, multiplicand_q, 1'b0} & {46{digits[1]}});

  // SHIFT AND ADD
  // The running high part stays below the multiplicand, so 44 bits hold it.
  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand_q <= multiplicand;
      digits <= multiplier;
      high <= '0;
      low <= '0;
    end else if (count != '0) begin
      digits <= {2'b00, digits[21:2]};
      high <= sum[45:2];
      low <= {sum[1:0], low[21:2]};
    end
  end

  assign product = {high, low};

endmodule
