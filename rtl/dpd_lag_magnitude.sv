// Eight-bit magnitude estimate (max + min/2 of |I| and |Q|) over 256, three stages.
module dpd_lag_magnitude (
  input  logic               clk,
  input  logic signed [15:0] s_i,
  input  logic signed [15:0] s_q,
  output logic [7:0]         magnitude
);

  // STAGE 1 ABSOLUTE VALUES
  // |-32768| is 32768, which still fits the 16-bit unsigned result.
  logic [15:0] abs_i;
  logic [15:0] abs_q;

  always_ff @(posedge clk) begin
    abs_i <= s_i[15] ? 16'(-s_i) : 16'(s_i);
    abs_q <= s_q[15] ? 16'(-s_q) : 16'(s_q);
  end

  // STAGE 2 ORDER
  logic [15:0] larger;
  logic [15:0] smaller;

  always_ff @(posedge clk) begin
    if (abs_i >= abs_q) begin
      larger <= abs_i;
      smaller <= abs_q;
    end else begin
      larger <= abs_q;
      smaller <= abs_i;
    end
  end

  // STAGE 3 SUM
  // The sum is at most 49152, so bits 15:8 hold the whole result.
  logic [15:0] estimate;

  assign estimate = larger + {1'b0, smaller[15:1]};

  always_ff @(posedge clk) begin
    magnitude <= estimate[15:8];
  end

endmodule
