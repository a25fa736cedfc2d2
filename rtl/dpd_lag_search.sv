// Lag search: normalised magnitude correlation of the captures over 64 samples at lags -1, 0, +1.
module dpd_lag_search
  import dpd_tx_pkg::*;
#(
  parameter int LANES = ADAPT_LANES,
  parameter int FRONT_LEAD = 21                 // pass front start to its first use of the lag
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    start,

  output logic                    read_next,
  output logic [CAP_AW-1:0]       read_word,
  input  logic [63:0]             ref_rdata,
  input  logic [63:0]             fb_rdata,

  output logic                    lane_lag,
  output logic [32*LANES-1:0]     lane_a,
  output logic [32*LANES-1:0]     lane_b,
  input  logic [33*LANES-1:0]     lane_p_q,
  output logic                    energy_lag,
  output logic [31:0]             energy_a,
  input  logic [32:0]             energy_p_q,

  output logic                    front_go,
  output logic signed [1:0]       lag
);

  // SCHEDULE
  // Sweep r reads words 1..34 of both captures, lane l correlates lag index r*LANES + l
  // (index 0, 1, 2 is lag -1, 0, +1) and the energy unit sums |y|^2 in sweep 0.
  localparam int SWEEPS = (3 + LANES - 1) / LANES;
  localparam int WORDS = 34;
  localparam int READ_STEPS = SWEEPS * WORDS;
  localparam int MAGNITUDE_LATENCY = 3;
  localparam int OPERAND_FIRST = 1 + CAP_READ_LATENCY + MAGNITUDE_LATENCY + 1; // from the read step
  localparam int SUM_DELAY = 1 + CMUL_LATENCY;  // operand select to product
  localparam int LAST_CORRELATION = WORDS * (SWEEPS - 1) + 32 + OPERAND_FIRST + SUM_DELAY + 1;
  localparam int ENERGY_DONE = 33 + OPERAND_FIRST + SUM_DELAY + 1;
  localparam int COMPARE_FIRST = (LAST_CORRELATION > ENERGY_DONE) ? LAST_CORRELATION : ENERGY_DONE;
  localparam int PRODUCT_STEPS = 12;            // multiplier start to product
  localparam int STEP_SQUARES = COMPARE_FIRST;
  localparam int STEP_CROSS_1 = STEP_SQUARES + PRODUCT_STEPS;
  localparam int STEP_ORDER_1 = STEP_CROSS_1 + PRODUCT_STEPS;
  localparam int STEP_DECIDE_1 = STEP_ORDER_1 + 1;
  localparam int STEP_START_2 = STEP_DECIDE_1 + 1;
  localparam int STEP_CROSS_2 = STEP_START_2 + PRODUCT_STEPS;
  localparam int STEP_ORDER_2 = STEP_CROSS_2 + PRODUCT_STEPS;
  localparam int STEP_DECIDE_2 = STEP_ORDER_2 + 1;
  localparam int LAG_STEP = STEP_DECIDE_2 + 1;
  localparam int FRONT_BY_LAG = LAG_STEP - FRONT_LEAD;
  localparam int FRONT_BY_READS = READ_STEPS + 1;
  localparam int FRONT_STEP = (FRONT_BY_LAG > FRONT_BY_READS) ? FRONT_BY_LAG : FRONT_BY_READS;
  localparam int LAST_STEP = (FRONT_STEP - 2 > STEP_DECIDE_2) ? FRONT_STEP - 2 : STEP_DECIDE_2;

  // STEP COUNTER
  logic       running;
  logic [7:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= (step != 8'(LAST_STEP));
      step <= step + 8'd1;
    end
  end

  assign front_go = running && step == 8'(FRONT_STEP - 2);

  // CAPTURE READS
  logic [5:0] read_count;                       // word 1..34 of the sweep

  assign read_next = running && step < 8'(READ_STEPS);
  assign read_word = CAP_AW'(read_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= 6'd1;
    end else if (start || read_count == 6'(WORDS)) begin
      read_count <= 6'd1;
    end else if (read_next) begin
      read_count <= read_count + 6'd1;
    end
  end

  // MAGNITUDES
  logic [7:0] ref_low;
  logic [7:0] ref_high;
  logic [7:0] fb_low;
  logic [7:0] fb_high;

  dpd_lag_magnitude u_ref_low  (.clk(clk), .s_i(ref_rdata[31:16]), .s_q(ref_rdata[15:0]),  .magnitude(ref_low));
  dpd_lag_magnitude u_ref_high (.clk(clk), .s_i(ref_rdata[63:48]), .s_q(ref_rdata[47:32]), .magnitude(ref_high));
  dpd_lag_magnitude u_fb_low   (.clk(clk), .s_i(fb_rdata[31:16]),  .s_q(fb_rdata[15:0]),   .magnitude(fb_low));
  dpd_lag_magnitude u_fb_high  (.clk(clk), .s_i(fb_rdata[63:48]),  .s_q(fb_rdata[47:32]),  .magnitude(fb_high));

  // ALIGNMENT
  // Reference word w meets feedback words w-1, w and w+1, so the reference waits one cycle.
  logic [7:0] z_low;
  logic [7:0] z_high;
  logic [7:0] y_previous_low;
  logic [7:0] y_previous_high;
  logic [7:0] y_oldest_high;
  logic [7:0] window [4];                       // my(2w-1) .. my(2w+2)

  always_ff @(posedge clk) begin
    z_low <= ref_low;
    z_high <= ref_high;
    y_previous_low <= fb_low;
    y_previous_high <= fb_high;
    y_oldest_high <= y_previous_high;
  end

  assign window[0] = y_oldest_high;
  assign window[1] = y_previous_low;
  assign window[2] = y_previous_high;
  assign window[3] = fb_low;

  // OPERAND STAGE COUNTERS
  logic       operand_run;
  logic [5:0] operand_word;
  logic [1:0] operand_sweep;
  logic       operand_last;

  assign operand_last = operand_run && operand_word == 6'(WORDS) && operand_sweep == 2'(SWEEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_run <= 1'b0;
    end else if (running && step == 8'(OPERAND_FIRST - 1)) begin
      operand_run <= 1'b1;
    end else if (operand_last) begin
      operand_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_word <= 6'd1;
      operand_sweep <= '0;
    end else if (running && step == 8'(OPERAND_FIRST - 1)) begin
      operand_word <= 6'd1;
      operand_sweep <= '0;
    end else if (operand_run) begin
      if (operand_word == 6'(WORDS)) begin
        operand_word <= 6'd1;
        operand_sweep <= operand_sweep + 2'd1;
      end else begin
        operand_word <= operand_word + 6'd1;
      end
    end
  end

  // LANE OPERANDS
  // k = 2 and k = 67 fall outside 3..66, so their reference magnitudes are forced to zero.
  logic [7:0] z_first;
  logic [7:0] z_second;

  assign z_first = (operand_word == 6'd1) ? 8'd0 : z_low;
  assign z_second = (operand_word == 6'd33) ? 8'd0 : z_high;
  assign lane_lag = operand_run;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_a[32*l +: 32] = {8'd0, z_first, 8'd0, z_second};
      lane_b[32*l +: 32] = '0;
      for (int r = 0; r < SWEEPS; r++) begin
        if (operand_sweep == 2'(r) && r * LANES + l < 3) begin
          lane_b[32*l +: 32] = {8'd0, window[r * LANES + l + 1], 8'd0, window[r * LANES + l]};
        end
      end
    end
  end

  // ENERGY OPERANDS
  // After word 33 the energy unit forms my(2)^2 + my(67)^2, which E(0) leaves out.
  logic [7:0] y_second_sample;                  // my(2)

  always_ff @(posedge clk) begin
    if (operand_run && operand_word == 6'd1 && operand_sweep == '0) begin
      y_second_sample <= window[1];
    end
  end

  assign energy_lag = operand_run && operand_sweep == '0;

  always_comb begin
    if (operand_word == 6'(WORDS)) begin
      energy_a = {8'd0, y_second_sample, 8'd0, window[0]};
    end else begin
      energy_a = {8'd0, window[1], 8'd0, window[2]};
    end
  end

  // ACCUMULATE ENABLES
  logic [6:0] enables [SUM_DELAY];              // {E(0) less, E(0), E(+1), E(-1), C(+1), C(0), C(-1)}
  logic [6:0] operand_enables;
  logic [6:0] sum_enables;

  always_comb begin
    operand_enables = '0;
    for (int i = 0; i < 3; i++) begin
      operand_enables[i] = operand_run && operand_word <= 6'd33 && operand_sweep == 2'(i / LANES);
    end
    operand_enables[3] = energy_lag && operand_word <= 6'd32;
    operand_enables[4] = energy_lag && operand_word >= 6'd2 && operand_word <= 6'd33;
    operand_enables[5] = energy_lag && operand_word <= 6'd33;
    operand_enables[6] = energy_lag && operand_word == 6'(WORDS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < SUM_DELAY; d++) begin
        enables[d] <= '0;
      end
    end else begin
      enables[0] <= operand_enables;
      for (int d = 1; d < SUM_DELAY; d++) begin
        enables[d] <= enables[d - 1];
      end
    end
  end

  assign sum_enables = enables[SUM_DELAY - 1];

  // ACCUMULATORS
  // A pair of products is at most 2 * 192^2, and 33 pairs stay below 2^22.
  logic [21:0] correlation [3];                 // C(-1), C(0), C(+1)
  logic [21:0] energy [3];                      // E(-1), E(0), E(+1)
  logic [16:0] pair_energy;

  logic clk_accumulate;

  assign pair_energy = energy_p_q[16:0];

  dpd_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (start || |sum_enables),
    .test_enable (test_mode),
    .gclk        (clk_accumulate)
  );

  always_ff @(posedge clk_accumulate) begin
    if (start) begin
      for (int i = 0; i < 3; i++) begin
        correlation[i] <= '0;
        energy[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (sum_enables[i]) begin
          correlation[i] <= correlation[i] + 22'(lane_p_q[33*(i % LANES) +: 17]);
        end
      end
      if (sum_enables[3]) begin
        energy[0] <= energy[0] + 22'(pair_energy);
      end
      if (sum_enables[4]) begin
        energy[2] <= energy[2] + 22'(pair_energy);
      end
      if (sum_enables[5]) begin
        energy[1] <= energy[1] + 22'(pair_energy);
      end else if (sum_enables[6]) begin
        energy[1] <= energy[1] - 22'(pair_energy);
      end
    end
  end

  // COMPARISON SEQUENCE
  // First -1 against 0 by C(-1)^2 E(0) > C(0)^2 E(-1), then +1 against the winner.
  // The step decodes are registered, so each multiplier start sees only its operand select.
  logic        at_squares;
  logic        at_cross_1;
  logic        at_order;
  logic        at_decide_1;
  logic        at_start_2;
  logic        at_cross_2;
  logic        at_decide_2;
  logic        first_start;
  logic        second_start;
  logic [43:0] first_multiplicand;
  logic [21:0] first_multiplier;
  logic [43:0] second_multiplicand;
  logic [21:0] second_multiplier;
  logic [43:0] first_held;
  logic [43:0] second_held;
  logic [65:0] first_product;
  logic [65:0] second_product;
  logic        minus_wins;                      // lag -1 beat lag 0
  logic        minus_wins_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_squares <= 1'b0;
      at_cross_1 <= 1'b0;
      at_order <= 1'b0;
      at_decide_1 <= 1'b0;
      at_start_2 <= 1'b0;
      at_cross_2 <= 1'b0;
      at_decide_2 <= 1'b0;
    end else begin
      at_squares <= running && step == 8'(STEP_SQUARES - 1);
      at_cross_1 <= running && step == 8'(STEP_CROSS_1 - 1);
      at_order <= running && (step == 8'(STEP_ORDER_1 - 1) || step == 8'(STEP_ORDER_2 - 1));
      at_decide_1 <= running && step == 8'(STEP_DECIDE_1 - 1);
      at_start_2 <= running && step == 8'(STEP_START_2 - 1);
      at_cross_2 <= running && step == 8'(STEP_CROSS_2 - 1);
      at_decide_2 <= running && step == 8'(STEP_DECIDE_2 - 1);
    end
  end

  assign first_start = at_squares || at_cross_1 || at_start_2 || at_cross_2;
  assign second_start = at_squares || at_cross_1 || at_start_2;

  // Multiplier A: C(-1)^2, then Q(-1) E(0), C(+1)^2, Q(+1) E(best).
  always_comb begin
    if (at_squares) begin
      first_multiplicand = 44'(correlation[0]);
      first_multiplier = correlation[0];
    end else if (at_start_2) begin
      first_multiplicand = 44'(correlation[2]);
      first_multiplier = correlation[2];
    end else begin
      first_multiplicand = first_product[43:0];
      first_multiplier = (at_cross_2 && minus_wins_q) ? energy[0] : energy[1];
    end
  end

  // Multiplier B: C(0)^2, then Q(0) E(-1), Q(best) E(+1).
  always_comb begin
    if (at_squares) begin
      second_multiplicand = 44'(correlation[1]);
      second_multiplier = correlation[1];
    end else if (at_start_2) begin
      second_multiplicand = minus_wins_q ? first_held : second_held;
      second_multiplier = energy[2];
    end else begin
      second_multiplicand = second_product[43:0];
      second_multiplier = energy[0];
    end
  end

  dpd_lag_multiplier u_first (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (first_start),
    .multiplicand   (first_multiplicand),
    .multiplier     (first_multiplier),
    .multiplicand_q (first_held),
    .product        (first_product)
  );

  dpd_lag_multiplier u_second (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (second_start),
    .multiplicand   (second_multiplicand),
    .multiplier     (second_multiplier),
    .multiplicand_q (second_held),
    .product        (second_product)
  );

  // ORDER
  logic       high_greater;
  logic       high_equal;
  logic       low_greater;
  logic       greater;
  logic       zero_energy_0;
  logic       zero_energy_best;
  logic       plus_wins;

  always_ff @(posedge clk) begin
    if (at_order) begin
      high_greater <= first_product[65:33] > second_product[65:33];
      high_equal <= first_product[65:33] == second_product[65:33];
      low_greater <= first_product[32:0] > second_product[32:0];
    end
  end

  assign greater = high_greater || (high_equal && low_greater);

  // A zero energy means a zero correlation and a ratio of 0, which the products alone cannot show.
  assign zero_energy_0 = energy[1] == '0;
  assign zero_energy_best = minus_wins_q ? energy[0] == '0 : zero_energy_0;
  assign minus_wins = greater || (zero_energy_0 && correlation[0] != '0);
  assign plus_wins = greater || (zero_energy_best && correlation[2] != '0);

  always_ff @(posedge clk) begin
    if (at_decide_1) begin
      minus_wins_q <= minus_wins;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (at_decide_2) begin
      if (plus_wins) begin
        lag <= 2'sd1;
      end else if (minus_wins_q) begin
        lag <= -2'sd1;
      end else begin
        lag <= 2'sd0;
      end
    end
  end

endmodule
