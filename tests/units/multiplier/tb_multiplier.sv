// Complex multiplier, sum of squares and lag multiplier against exact products, on extreme and random operands.
module tb_multiplier;
  timeunit 1ns;
  timeprecision 100ps;

  import dpd_tx_pkg::*;

  localparam int EXTREMES = 13;
  localparam logic signed [15:0] EXTREME [EXTREMES] = '{
    -16'sd32768, -16'sd32767, -16'sd16384, -16'sd129, -16'sd128, -16'sd1, 16'sd0,
    16'sd1, 16'sd127, 16'sd128, 16'sd16384, 16'sd32766, 16'sd32767
  };

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [32:0] p_i;
  logic signed [32:0] p_q;
  logic [31:0]        square_sum;

  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic [43:0]        multiplicand;
  logic [21:0]        multiplier;
  logic [43:0]        multiplicand_q;
  logic [65:0]        product;

  dpd_cmul u_cmul (.clk(clk), .a_i(a_i), .a_q(a_q), .b_i(b_i), .b_q(b_q), .p_i(p_i), .p_q(p_q));
  dpd_square_sum u_square_sum (.clk(clk), .a(a_i), .b(a_q), .sum(square_sum));
  dpd_lag_multiplier u_lag_multiplier (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .multiplicand   (multiplicand),
    .multiplier     (multiplier),
    .multiplicand_q (multiplicand_q),
    .product        (product)
  );

  // EXPECTED RESULTS
  typedef struct {
    longint real_part;
    longint imag_part;
    longint squares;
    logic [63:0] operands;
  } expected_t;

  expected_t pending [$];
  longint    checks = 0;
  longint    errors = 0;

  task automatic apply(input logic signed [15:0] x_i, input logic signed [15:0] x_q,
                       input logic signed [15:0] y_i, input logic signed [15:0] y_q);
    expected_t expected;
    expected_t oldest;
    a_i = x_i;
    a_q = x_q;
    b_i = y_i;
    b_q = y_q;
    expected.real_part = longint'(x_i) * longint'(y_i) - longint'(x_q) * longint'(y_q);
    expected.imag_part = longint'(x_i) * longint'(y_q) + longint'(x_q) * longint'(y_i);
    expected.squares = longint'(x_i) * longint'(x_i) + longint'(x_q) * longint'(x_q);
    expected.operands = {x_i, x_q, y_i, y_q};
    pending.push_back(expected);
    @(posedge clk);
    #0.5;
    if (pending.size() == CMUL_LATENCY) begin
      oldest = pending.pop_front();
      checks++;
      if (p_i !== 33'(oldest.real_part) || p_q !== 33'(oldest.imag_part) || square_sum !== 32'(oldest.squares)) begin
        if (errors < 10) begin
          $display("FAIL operands %h: product %h %h square sum %h, expected %h %h %h", oldest.operands,
                   p_i, p_q, square_sum, 33'(oldest.real_part), 33'(oldest.imag_part), 32'(oldest.squares));
        end
        errors++;
      end
    end
  endtask

  // LAG MULTIPLIER
  // A product is read in the 12th cycle after its start cycle, the lag search's PRODUCT_STEPS, and
  // once more a cycle later to see that it holds.
  localparam int PRODUCT_STEPS = 12;

  logic lag_done = 1'b0;

  task automatic lag_product(input logic [43:0] x, input logic [21:0] y);
    logic [65:0] expected;
    expected = 66'(x) * 66'(y);
    multiplicand = x;
    multiplier = y;
    start = 1'b1;
    @(posedge clk);
    #0.5;
    start = 1'b0;
    multiplicand = 44'($urandom());
    multiplier = 22'($urandom());
    for (int step = 1; step <= PRODUCT_STEPS + 1; step++) begin
      if (step >= PRODUCT_STEPS) begin
        checks++;
        if (product !== expected || multiplicand_q !== x) begin
          if (errors < 10) begin
            $display("FAIL lag multiplier %h x %h step %0d: product %h held %h, expected %h", x, y, step,
                     product, multiplicand_q, expected);
          end
          errors++;
        end
      end
      @(posedge clk);
      #0.5;
    end
  endtask

  initial begin
    logic [43:0] x_values [4];
    logic [21:0] y_values [4];
    x_values = '{44'd0, 44'd1, 44'hfff_ffff_ffff, 44'h800_0000_0000};
    y_values = '{22'd0, 22'd1, 22'h3f_ffff, 22'h20_0000};
    repeat (2) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    for (int x = 0; x < 4; x++) begin
      for (int y = 0; y < 4; y++) begin
        lag_product(x_values[x], y_values[y]);
      end
    end
    for (int n = 0; n < 20000; n++) begin
      lag_product({12'($urandom()), 32'($urandom())} >> ($urandom() % 44), 22'($urandom()) >> ($urandom() % 22));
    end
    lag_done = 1'b1;
  end

  // STIMULUS
  initial begin
    logic signed [15:0] value [4];
    int seed;
    int count;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random=%d", count)) count = 200000;
    void'($urandom(seed));

    // Every combination of extreme operands.
    for (int w = 0; w < EXTREMES; w++) begin
      for (int x = 0; x < EXTREMES; x++) begin
        for (int y = 0; y < EXTREMES; y++) begin
          for (int z = 0; z < EXTREMES; z++) begin
            apply(EXTREME[w], EXTREME[x], EXTREME[y], EXTREME[z]);
          end
        end
      end
    end

    // Each operand through all 65536 values, beside extreme or random others.
    for (int operand = 0; operand < 4; operand++) begin
      for (int v = 0; v < 65536; v++) begin
        for (int k = 0; k < 4; k++) begin
          value[k] = ($urandom() % 2) ? EXTREME[$urandom() % EXTREMES] : 16'($urandom());
        end
        value[operand] = 16'(v);
        apply(value[0], value[1], value[2], value[3]);
      end
    end

    // Random operands.
    for (int n = 0; n < count; n++) begin
      apply(16'($urandom()), 16'($urandom()), 16'($urandom()), 16'($urandom()));
    end

    // Drain the pipeline.
    for (int n = 1; n < CMUL_LATENCY; n++) begin
      apply(16'sd0, 16'sd0, 16'sd0, 16'sd0);
    end

    wait (lag_done);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
