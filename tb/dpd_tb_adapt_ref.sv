`timescale 1ns/1ps

module dpd_tb_adapt_ref;

  import dpd_tb_arith_pkg::*;

  // CAPTURES AND TABLES
  sample_t     reference [1024];              // z(k)
  sample_t     feedback [1024];               // y(k)
  logic [31:0] active [3][256];
  logic [31:0] shadow [3][256];               // refreshed copy in, updated copy out
  bit          touched [3][256];

  // RESULTS
  int          lag;
  longint      error_energy;
  logic [31:0] pass_error;
  longint      correlation [3];               // lags -1, 0, +1
  longint      energy [3];

  localparam int SEARCH_FIRST = 3;
  localparam int SEARCH_LAST = 66;
  localparam int PASS_FIRST = 3;
  localparam int PASS_LAST = 1022;

  // LAG SEARCH
  // Candidate beats best when C(a)^2 / E(a) > C(b)^2 / E(b), with a zero energy as a ratio of zero.
  function automatic bit ratio_greater(input longint c_a, input longint e_a, input longint c_b, input longint e_b);
    logic [127:0] left;
    logic [127:0] right;
    if (e_a == 0) begin
      return 1'b0;
    end
    if (e_b == 0) begin
      return c_a != 0;
    end
    left = 128'(c_a) * 128'(c_a) * 128'(e_b);
    right = 128'(c_b) * 128'(c_b) * 128'(e_a);
    return left > right;
  endfunction

  task automatic search_lag();
    int order [3];
    int best;
    for (int l = -1; l <= 1; l++) begin
      longint c;
      longint e;
      c = 0;
      e = 0;
      for (int k = SEARCH_FIRST; k <= SEARCH_LAST; k++) begin
        longint mz;
        longint my;
        mz = longint'(lag_magnitude(reference[k]));
        my = longint'(lag_magnitude(feedback[k + l]));
        c += mz * my;
        e += my * my;
      end
      correlation[l + 1] = c;
      energy[l + 1] = e;
    end
    order = '{0, -1, 1};
    best = 0;
    for (int n = 1; n < 3; n++) begin
      int candidate;
      candidate = order[n];
      if (ratio_greater(correlation[candidate + 1], energy[candidate + 1], correlation[best + 1], energy[best + 1])) begin
        best = candidate;
      end
    end
    lag = best;
  endtask

  // PASS
  task automatic run_pass(input int mu_shift);
    longint rounding;
    int shift;
    search_lag();
    error_energy = 0;
    rounding = longint'(1) << (15 + mu_shift);
    shift = 16 + mu_shift;
    foreach (touched[m, e]) begin
      touched[m][e] = 1'b0;
    end

    for (int n = PASS_FIRST; n <= PASS_LAST; n++) begin
      sample_t     history [3];
      logic [31:0] gains [3];
      int unsigned index [3];
      sample_t     estimate;
      longint      error_i;
      longint      error_q;

      // estimate from the active tables
      for (int m = 0; m < 3; m++) begin
        history[m] = feedback[n - m + lag];
        index[m] = magnitude_index(history[m]);
        gains[m] = active[m][index[m]];
      end
      estimate = predistort(history, gains);
      error_i = longint'(sat16(longint'(reference[n].i) - longint'(estimate.i)));
      error_q = longint'(sat16(longint'(reference[n].q) - longint'(estimate.q)));
      error_energy += (error_i * error_i + error_q * error_q) >>> 16;

      // shadow update
      for (int m = 0; m < 3; m++) begin
        longint product_i;
        longint product_q;
        longint delta_i;
        longint delta_q;
        logic [31:0] word;
        product_i = longint'(history[m].i) * error_i + longint'(history[m].q) * error_q;
        product_q = longint'(history[m].i) * error_q - longint'(history[m].q) * error_i;
        delta_i = (product_i + rounding) >>> shift;
        delta_q = (product_q + rounding) >>> shift;
        word = shadow[m][index[m]];
        shadow[m][index[m]] = {sat16(longint'($signed(word[31:16])) + delta_i),
                               sat16(longint'($signed(word[15:0])) + delta_q)};
        touched[m][index[m]] = 1'b1;
      end
    end

    pass_error = (error_energy > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : error_energy[31:0];
  endtask

endmodule
