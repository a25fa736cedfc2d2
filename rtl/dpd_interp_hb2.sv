// Second half-band interpolator by two, splitting the interleaved stream into aligned I and Q.
module dpd_interp_hb2 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot_odd,   // w_data holds I in odd slots
  input  logic signed [16:0] w_data,
  output logic signed [14:0] v_i,        // one sample a cycle, units of four input LSBs
  output logic signed [14:0] v_q
);

  localparam int TAPS = 11;
  localparam int SHIFT = 9;               // 2^7 coefficient scale and the drop of two LSBs

  // INTERLEAVED LINE
  logic signed [16:0] line [1:TAPS-1];
  logic signed [16:0] tap [TAPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 1; j < TAPS; j++) begin
        line[j] <= '0;
      end
    end else begin
      line[1] <= w_data;
      for (int j = 2; j < TAPS; j++) begin
        line[j] <= line[j-1];
      end
    end
  end

  always_comb begin
    tap[0] = w_data;
    for (int j = 1; j < TAPS; j++) begin
      tap[j] = line[j];
    end
  end

  // SYMMETRIC PAIRS
  logic signed [17:0] pair1;
  logic signed [17:0] pair2;
  logic signed [17:0] pair3;

  always_ff @(posedge clk) begin
    pair1 <= 18'(tap[4]) + 18'(tap[6]);
    pair2 <= 18'(tap[2]) + 18'(tap[8]);
    pair3 <= 18'(tap[0]) + 18'(tap[10]);
  end

  // PRODUCTS
  // 76, -14 and 2 over 2^7, with the rounding half in the low term
  logic signed [24:0] product1;
  logic signed [21:0] product23;

  always_ff @(posedge clk) begin
    product1 <= (25'(pair1) <<< 6) + (25'(pair1) <<< 3) + (25'(pair1) <<< 2);
    product23 <= (22'(pair2) <<< 1) - (22'(pair2) <<< 4) + (22'(pair3) <<< 1) + 22'sd256;
  end

  // FIR BRANCH
  logic signed [24:0] sum;
  logic signed [14:0] fir;

  assign sum = product1 + 25'(product23);
  assign fir = 15'(sum >>> SHIFT);

  // CENTRE TAP
  // The centre tap is rounded to the same units. I reads it one word further down the
  // line, because the I stream is held one cycle to line up with Q.
  logic signed [14:0] centre_i;
  logic signed [14:0] centre_q;

  assign centre_i = 15'((tap[8] + 17'sd2) >>> 2);
  assign centre_q = 15'((tap[7] + 17'sd2) >>> 2);

  // ALIGNED OUTPUTS
  logic signed [14:0] fir_i;

  always_ff @(posedge clk) begin
    fir_i <= fir;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_i <= '0;
      v_q <= '0;
    end else if (slot_odd) begin
      v_i <= centre_i;
      v_q <= centre_q;
    end else begin
      v_i <= fir_i;
      v_q <= fir;
    end
  end

endmodule
