// Last CIC section for I, even output phases only, with rounding, fs/4 signs and saturation.
module dpd_interp_cic_even
  import dpd_tx_pkg::*;
#(
  parameter int IN_W = 21
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [IN_W-1:0]     x [4],          // lane 0 earliest
  output logic signed [INTERP_W-1:0] u [4]           // phases 0, 2, 4 and 6
);

  localparam int SHIFT = 11;
  localparam logic [3:0] NEGATE = 4'b1010;           // -I on phases 2 and 6
  localparam int OUT_MAX = 2047;

  // EVEN OUTPUTS
  // y(2k) = s(k) + s(k-1) + 4 x(k-1) with s(k) = x(k) + x(k-1).
  logic signed [IN_W-1:0] x_last;
  logic signed [IN_W:0]   s_last;
  logic signed [IN_W-1:0] x_ext [5];
  logic signed [IN_W:0]   s_ext [5];

  always_comb begin
    x_ext[0] = x_last;
    s_ext[0] = s_last;
    for (int i = 0; i < 4; i++) begin
      x_ext[i+1] = x[i];
      s_ext[i+1] = (IN_W+1)'(x[i]) + (IN_W+1)'(x_ext[i]);
    end
  end

  // ROUNDING AND SIGN
  // A negated lane rounds -y as ~((y - 2^10) >>> 11), which equals -((y + 2^10) >>> 11).
  logic signed [IN_W+2:0] biased [4];
  logic signed [12:0]     rounded [4];
  logic signed [12:0]     rounded_reg [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (NEGATE[i]) begin
        biased[i] = (IN_W+3)'(s_ext[i+1]) + (IN_W+3)'(s_ext[i]) + ((IN_W+3)'(x_ext[i]) <<< 2) - (IN_W+3)'(1 << (SHIFT - 1));
        rounded[i] = ~13'(biased[i] >>> SHIFT);
      end else begin
        biased[i] = (IN_W+3)'(s_ext[i+1]) + (IN_W+3)'(s_ext[i]) + ((IN_W+3)'(x_ext[i]) <<< 2) + (IN_W+3)'(1 << (SHIFT - 1));
        rounded[i] = 13'(biased[i] >>> SHIFT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_last <= '0;
      s_last <= '0;
      for (int i = 0; i < 4; i++) begin
        rounded_reg[i] <= '0;
      end
    end else begin
      x_last <= x[3];
      s_last <= s_ext[4];
      for (int i = 0; i < 4; i++) begin
        rounded_reg[i] <= rounded[i];
      end
    end
  end

  // SATURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        u[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (rounded_reg[i] > 13'sd2047) begin
          u[i] <= INTERP_W'(OUT_MAX);
        end else if (rounded_reg[i] < -13'sd2047) begin
          u[i] <= INTERP_W'(-OUT_MAX);
        end else begin
          u[i] <= INTERP_W'(rounded_reg[i]);
        end
      end
    end
  end

endmodule
