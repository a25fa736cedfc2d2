// Magnitude index min(255, isqrt((I^2 + Q^2) >> 14)) over six pipeline stages.
module dpd_mag_index (
  input  logic               clk,
  input  logic signed [15:0] s_i,
  input  logic signed [15:0] s_q,
  output logic [7:0]         index
);

  // One restoring square root digit: bring down two radicand bits, try 4*root+1.
  function automatic logic [17:0] root_digit(input logic [9:0] remainder, input logic [7:0] root, input logic [1:0] bits);
    logic [11:0] partial;
    logic [11:0] trial;
    logic [11:0] difference;
    partial = {remainder, bits};
    trial = {2'b00, root, 2'b01};
    difference = partial - trial;
    if (partial >= trial) begin
      root_digit = {difference[9:0], root[6:0], 1'b1};
    end else begin
      root_digit = {partial[9:0], root[6:0], 1'b0};
    end
  endfunction

  // STAGES 1 TO 3 ENERGY
  // The energy never exceeds 2^31, so bits 31:30 set means the root reaches 256.
  logic [31:0] energy;
  logic [15:0] radicand;
  logic        saturate_3;

  dpd_square_sum u_energy (
    .clk (clk),
    .a   (s_i),
    .b   (s_q),
    .sum (energy)
  );

  assign radicand = energy[29:14];
  assign saturate_3 = energy[31] | energy[30];

  // STAGES 4 TO 6 ROOT, DIGITS 7 TO 5, 4 TO 2, 1 AND 0
  logic [17:0] digit_7;
  logic [17:0] digit_6;
  logic [17:0] digit_5;
  logic [17:0] digit_4;
  logic [17:0] digit_3;
  logic [17:0] digit_2;
  logic [17:0] digit_1;
  logic [17:0] digit_0;

  logic [9:0]  remainder_4;
  logic [7:0]  root_4;
  logic [9:0]  radicand_4;
  logic        saturate_4;
  logic [9:0]  remainder_5;
  logic [7:0]  root_5;
  logic [3:0]  radicand_5;
  logic        saturate_5;

  assign digit_7 = root_digit(10'd0, 8'd0, radicand[15:14]);
  assign digit_6 = root_digit(digit_7[17:8], digit_7[7:0], radicand[13:12]);
  assign digit_5 = root_digit(digit_6[17:8], digit_6[7:0], radicand[11:10]);

  always_ff @(posedge clk) begin
    remainder_4 <= digit_5[17:8];
    root_4 <= digit_5[7:0];
    radicand_4 <= radicand[9:0];
    saturate_4 <= saturate_3;
  end

  assign digit_4 = root_digit(remainder_4, root_4, radicand_4[9:8]);
  assign digit_3 = root_digit(digit_4[17:8], digit_4[7:0], radicand_4[7:6]);
  assign digit_2 = root_digit(digit_3[17:8], digit_3[7:0], radicand_4[5:4]);

  always_ff @(posedge clk) begin
    remainder_5 <= digit_2[17:8];
    root_5 <= digit_2[7:0];
    radicand_5 <= radicand_4[3:0];
    saturate_5 <= saturate_4;
  end

  assign digit_1 = root_digit(remainder_5, root_5, radicand_5[3:2]);
  assign digit_0 = root_digit(digit_1[17:8], digit_1[7:0], radicand_5[1:0]);

  // STAGE 6 CLAMP
  always_ff @(posedge clk) begin
    if (saturate_5) begin
      index <= 8'd255;
    end else begin
      index <= digit_0[7:0];
    end
  end

endmodule
