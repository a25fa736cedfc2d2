// Complex multiplier and magnitude index against vectors from the model.
module tb_arith;
  timeunit 1ns;
  timeprecision 100ps;

  import dpd_tx_pkg::*;

  localparam int COUNT = 4096;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic [63:0] cmul_in  [COUNT];
  logic [65:0] cmul_out [COUNT];
  logic [31:0] index_in [COUNT];
  logic [7:0]  index_out [COUNT];

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [32:0] p_i;
  logic signed [32:0] p_q;
  logic signed [15:0] s_i;
  logic signed [15:0] s_q;
  logic [7:0]         index;

  dpd_cmul u_cmul (.clk(clk), .a_i(a_i), .a_q(a_q), .b_i(b_i), .b_q(b_q), .p_i(p_i), .p_q(p_q));
  dpd_mag_index u_index (.clk(clk), .s_i(s_i), .s_q(s_q), .index(index));

  int errors = 0;
  int checks = 0;
  int cycle;

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) dir = ".";
    $readmemh({dir, "/cmul_in.hex"}, cmul_in);
    $readmemh({dir, "/cmul_out.hex"}, cmul_out);
    $readmemh({dir, "/index_in.hex"}, index_in);
    $readmemh({dir, "/index_out.hex"}, index_out);

    for (cycle = 0; cycle < COUNT + INDEX_LATENCY; cycle++) begin
      if (cycle < COUNT) begin
        {a_i, a_q, b_i, b_q} = cmul_in[cycle];
        {s_i, s_q} = index_in[cycle];
      end
      @(posedge clk);
      #0.5;
      if (cycle >= CMUL_LATENCY - 1 && cycle - (CMUL_LATENCY - 1) < COUNT) begin
        checks++;
        if ({p_i, p_q} !== cmul_out[cycle - (CMUL_LATENCY - 1)]) begin
          if (errors < 10) $display("cmul %0d: got %h %h expected %h", cycle - (CMUL_LATENCY - 1), p_i, p_q, cmul_out[cycle - (CMUL_LATENCY - 1)]);
          errors++;
        end
      end
      if (cycle >= INDEX_LATENCY - 1 && cycle - (INDEX_LATENCY - 1) < COUNT) begin
        checks++;
        if (index !== index_out[cycle - (INDEX_LATENCY - 1)]) begin
          if (errors < 10) $display("index %0d: got %0d expected %0d", cycle - (INDEX_LATENCY - 1), index, index_out[cycle - (INDEX_LATENCY - 1)]);
          errors++;
        end
      end
    end
    $display("RESULT arith checks %0d errors %0d", checks, errors);
    $finish;
  end

endmodule
