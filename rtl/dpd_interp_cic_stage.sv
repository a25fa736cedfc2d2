// One interpolate-by-two section of the CIC, (1 + z^-1)^4 after zero stuffing, on a block of lanes.
module dpd_interp_cic_stage #(
  parameter int LANES = 1,
  parameter int IN_W = 15
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic signed [IN_W-1:0] x [LANES],      // lane 0 earliest
  output logic signed [IN_W+2:0] y [2*LANES]
);

  // For input x(k) the outputs are y(2k) = x(k) + 6 x(k-1) + x(k-2) and
  // y(2k+1) = 4 s(k), with s(k) = x(k) + x(k-1) and y(2k) = s(k) + s(k-1) + 4 x(k-1).
  logic signed [IN_W-1:0] x_last;                // last lane of the previous block
  logic signed [IN_W:0]   s_reg [LANES];
  logic signed [IN_W+2:0] even_reg [LANES];

  logic signed [IN_W-1:0] x_ext [LANES+1];       // x(k-1) at index i for lane i
  logic signed [IN_W:0]   s_ext [LANES+1];       // s(k-1) at index i for lane i
  logic signed [IN_W+2:0] even [LANES];

  // PAIR SUMS
  always_comb begin
    x_ext[0] = x_last;
    s_ext[0] = s_reg[LANES-1];
    for (int i = 0; i < LANES; i++) begin
      x_ext[i+1] = x[i];
      s_ext[i+1] = (IN_W+1)'(x[i]) + (IN_W+1)'(x_ext[i]);
    end
  end

  // EVEN OUTPUTS
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      even[i] = (IN_W+3)'(s_ext[i+1]) + (IN_W+3)'(s_ext[i]) + ((IN_W+3)'(x_ext[i]) <<< 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_last <= '0;
      for (int i = 0; i < LANES; i++) begin
        s_reg[i] <= '0;
        even_reg[i] <= '0;
      end
    end else begin
      x_last <= x[LANES-1];
      for (int i = 0; i < LANES; i++) begin
        s_reg[i] <= s_ext[i+1];
        even_reg[i] <= even[i];
      end
    end
  end

  // OUTPUT LANES
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      y[2*i] = even_reg[i];
      y[2*i+1] = (IN_W+3)'(s_reg[i]) <<< 2;
    end
  end

endmodule
