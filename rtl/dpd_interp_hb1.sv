// First half-band interpolator by two, I and Q interleaved through one shift-add engine.
module dpd_interp_hb1
  import dpd_tx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       z_valid,
  input  logic signed [SAMPLE_W-1:0] z_i,
  input  logic signed [SAMPLE_W-1:0] z_q,
  input  logic [1:0]                 slot,    // 0 in the z_valid cycle
  output logic signed [16:0]         w_data   // I, Q, I, Q at twice the input rate
);

  localparam int WORDS = 23;                  // I and Q interleaved
  localparam int SHIFT = 8;

  // INTERLEAVED LINE
  // z_i enters in the z_valid cycle and z_q one cycle later, so the even words hold
  // the twelve I taps for one cycle and then the twelve Q taps.
  logic signed [SAMPLE_W-1:0] q_hold;
  logic                       q_shift;
  logic signed [SAMPLE_W-1:0] line [WORDS];

  always_ff @(posedge clk) begin
    q_hold <= z_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_shift <= 1'b0;
    end else begin
      q_shift <= z_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < WORDS; j++) begin
        line[j] <= '0;
      end
    end else if (z_valid || q_shift) begin
      line[0] <= z_valid ? z_i : q_hold;
      for (int j = 1; j < WORDS; j++) begin
        line[j] <= line[j-1];
      end
    end
  end

  // SYMMETRIC PAIRS
  logic signed [16:0] pair [1:6];

  always_ff @(posedge clk) begin
    for (int k = 1; k <= 6; k++) begin
      pair[k] <= 17'(line[12-2*k]) + 17'(line[10+2*k]);
    end
  end

  // PRODUCTS
  // 161, -48, 23, -11, 5 and -2 over 2^8, with the rounding half in the last term
  logic signed [24:0] product1;
  logic signed [22:0] product2;
  logic signed [21:0] product3;
  logic signed [20:0] product4;
  logic signed [19:0] product56;

  always_ff @(posedge clk) begin
    product1 <= (25'(pair[1]) <<< 7) + (25'(pair[1]) <<< 5) + 25'(pair[1]);
    product2 <= (23'(pair[2]) <<< 4) - (23'(pair[2]) <<< 6);
    product3 <= (22'(pair[3]) <<< 4) + (22'(pair[3]) <<< 3) - 22'(pair[3]);
    product4 <= (21'(pair[4]) <<< 2) + 21'(pair[4]) - (21'(pair[4]) <<< 4);
    product56 <= (20'(pair[5]) <<< 2) + 20'(pair[5]) - (20'(pair[6]) <<< 1) + 20'sd128;
  end

  // PARTIAL SUMS
  logic signed [24:0] partial_high;
  logic signed [22:0] partial_low;

  always_ff @(posedge clk) begin
    partial_high <= product1 + 25'(product2);
    partial_low <= 23'(product3) + 23'(product4) + 23'(product56);
  end

  // OUTPUT STREAM
  // The FIR branch of a sample leaves the engine in slots 0 and 1 (I, then Q). Its centre
  // taps follow in slots 2 and 3, read from line words 13 and 12 where they are by then.
  logic signed [24:0] sum;
  logic signed [16:0] fir;

  assign sum = partial_high + 25'(partial_low);
  assign fir = 17'(sum >>> SHIFT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_data <= '0;
    end else begin
      case (slot)
        2'd0,
        2'd1:    w_data <= fir;
        2'd2:    w_data <= 17'(line[13]);
        default: w_data <= 17'(line[12]);
      endcase
    end
  end

endmodule
