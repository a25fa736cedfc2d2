// Shadow table update of one tap: rounded, shifted gradient added to the entry with forwarding.
module dpd_shadow_rmw #(
  parameter int FORWARD = 2                     // earlier updates still in flight at the read, 0 to 2
) (
  input  logic               clk,
  input  logic               test_mode,
  input  logic [3:0]         mu_shift,
  input  logic signed [32:0] product_i,         // Re((a.q + j a.i) * e) = -Im(conj(a) * e)
  input  logic signed [32:0] product_q,         // Im((a.q + j a.i) * e) = Re(conj(a) * e)
  input  logic               round_load,
  input  logic               shift_load,
  input  logic               update_load,
  input  logic [1:0]         match,             // entry equals that of the update 1 or 2 samples back
  input  logic [31:0]        shadow_rdata,
  input  logic               refresh_load,
  input  logic [31:0]        refresh_data,
  output logic [31:0]        wdata
);

  // ROUND
  // delta = (p + 2^(15+mu)) >>> (16+mu); the imaginary part enters negated, as round - p.
  logic [33:0]        rounding;
  logic signed [33:0] rounded_i;
  logic signed [33:0] rounded_q;

  assign rounding = 34'd1 << (5'd15 + 5'(mu_shift));

  logic clk_round;

  dpd_clock_gate u_gate_round (
    .clk         (clk),
    .enable      (round_load),
    .test_enable (test_mode),
    .gclk        (clk_round)
  );

  always_ff @(posedge clk_round) begin
    rounded_i <= 34'(product_q) + $signed(rounding);
    rounded_q <= $signed(rounding) - 34'(product_i);
  end

  // SHIFT
  logic signed [17:0] coarse_i;
  logic signed [17:0] coarse_q;
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic signed [16:0] delta_i;                  // -32768 .. 32768
  logic signed [16:0] delta_q;
  logic [31:0]        entry;
  logic [1:0]         match_q;

  assign coarse_i = rounded_i[33:16];
  assign coarse_q = rounded_q[33:16];
  assign shifted_i = coarse_i >>> mu_shift;
  assign shifted_q = coarse_q >>> mu_shift;

  logic clk_shift;

  dpd_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift_load),
    .test_enable (test_mode),
    .gclk        (clk_shift)
  );

  always_ff @(posedge clk_shift) begin
    delta_i <= shifted_i[16:0];
    delta_q <= shifted_q[16:0];
    entry <= shadow_rdata;
    match_q <= match;
  end

  // FORWARD
  // The two previous results are not yet in the table when this entry was read.
  logic [31:0] previous;
  logic [31:0] older;

  generate
    if (FORWARD >= 2) begin : g_older
      logic clk_older;

      dpd_clock_gate u_gate_older (
        .clk         (clk),
        .enable      (update_load),
        .test_enable (test_mode),
        .gclk        (clk_older)
      );

      always_ff @(posedge clk_older) begin
        older <= wdata;
      end
    end else begin : g_no_older
      assign older = entry;
    end
  endgenerate

  always_comb begin
    if (FORWARD >= 1 && match_q[0]) begin
      previous = wdata;
    end else if (FORWARD >= 2 && match_q[1]) begin
      previous = older;
    end else begin
      previous = entry;
    end
  end

  // SATURATING ADD
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;

  assign sum_i = 18'($signed(previous[31:16])) + 18'(delta_i);
  assign sum_q = 18'($signed(previous[15:0])) + 18'(delta_q);

  always_comb begin
    if (sum_i > 18'sd32767) begin
      new_i = 16'sh7FFF;
    end else if (sum_i < -18'sd32768) begin
      new_i = 16'sh8000;
    end else begin
      new_i = sum_i[15:0];
    end
    if (sum_q > 18'sd32767) begin
      new_q = 16'sh7FFF;
    end else if (sum_q < -18'sd32768) begin
      new_q = 16'sh8000;
    end else begin
      new_q = sum_q[15:0];
    end
  end

  logic clk_write;

  dpd_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (refresh_load || update_load),
    .test_enable (test_mode),
    .gclk        (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (refresh_load) begin
      wdata <= refresh_data;
    end else begin
      wdata <= {new_i, new_q};
    end
  end

endmodule
