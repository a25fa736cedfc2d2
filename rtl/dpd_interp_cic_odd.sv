// Last CIC section for Q, odd output phases only, with rounding, fs/4 signs and saturation.
module dpd_interp_cic_odd
  import dpd_tx_pkg::*;
#(
  parameter int IN_W = 21
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [IN_W-1:0]     x [4],          // lane 0 earliest
  output logic signed [INTERP_W-1:0] u [4]           // phases 1, 3, 5 and 7
);

  // y(2k+1) = 4 s(k), so the rounding shift drops to 9 on s(k) = x(k) + x(k-1).
  localparam int SHIFT = 9;
  localparam logic [3:0] NEGATE = 4'b0101;           // -Q on phases 1 and 5
  localparam int OUT_MAX = 2047;

  logic signed [IN_W-1:0] x_last;
  logic signed [IN_W-1:0] x_ext [5];

  always_comb begin
    x_ext[0] = x_last;
    for (int i = 0; i < 4; i++) begin
      x_ext[i+1] = x[i];
    end
  end

  // ROUNDING AND SIGN
  // A negated lane rounds -y as ~((s - 2^8) >>> 9), which equals -((s + 2^8) >>> 9).
  logic signed [IN_W:0] biased [4];
  logic signed [12:0]   rounded [4];
  logic signed [12:0]   rounded_reg [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (NEGATE[i]) begin
        biased[i] = (IN_W+1)'(x_ext[i+1]) + (IN_W+1)'(x_ext[i]) - (IN_W+1)'(1 << (SHIFT - 1));
        rounded[i] = ~13'(biased[i] >>> SHIFT);
      end else begin
        biased[i] = (IN_W+1)'(x_ext[i+1]) + (IN_W+1)'(x_ext[i]) + (IN_W+1)'(1 << (SHIFT - 1));
        rounded[i] = 13'(biased[i] >>> SHIFT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_last <= '0;
      for (int i = 0; i < 4; i++) begin
        rounded_reg[i] <= '0;
      end
    end else begin
      x_last <= x[3];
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
