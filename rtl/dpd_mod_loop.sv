// Fourth-order bandpass sigma-delta loop of two resonators and a 1-bit decision.
module dpd_mod_loop
  import dpd_tx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [INTERP_W-2:0] half_sample,   // u >>> 1
  output logic                       decision       // 1 for +3072, 0 for -3072
);

  localparam int STATE_W = 14;
  localparam int PARTIAL_W = STATE_W + 1;
  localparam logic signed [PARTIAL_W-1:0] FEEDBACK = 15'sd1536;    // half the feedback level
  localparam logic signed [PARTIAL_W-1:0] STATE_MAX = 15'sd8191;
  localparam logic signed [PARTIAL_W-1:0] STATE_MIN = -15'sd8192;

  function automatic logic signed [STATE_W-1:0] saturate(input logic signed [PARTIAL_W-1:0] value);
    if (value > STATE_MAX) begin
      return STATE_MAX[STATE_W-1:0];
    end
    if (value < STATE_MIN) begin
      return STATE_MIN[STATE_W-1:0];
    end
    return value[STATE_W-1:0];
  endfunction

  logic signed [STATE_W-1:0]   first_state;
  logic signed [STATE_W-1:0]   second_state;
  logic signed [PARTIAL_W-1:0] first_partial;
  logic signed [PARTIAL_W-1:0] second_partial;
  logic signed [PARTIAL_W-1:0] feedback;
  logic signed [PARTIAL_W-1:0] first_sum;
  logic signed [PARTIAL_W-1:0] second_sum;

  // Each resonator state comes back after two samples, so the even and odd samples
  // pass through the two stages interleaved and no path holds more than one add.

  // STAGE 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_partial <= '0;
      second_partial <= '0;
      decision <= 1'b0;
    end else begin
      first_partial <= PARTIAL_W'(half_sample) - PARTIAL_W'(first_state);
      second_partial <= PARTIAL_W'(first_state >>> 1) - PARTIAL_W'(second_state);
      decision <= !second_state[STATE_W-1];
    end
  end

  // STAGE 2
  assign feedback = decision ? FEEDBACK : -FEEDBACK;
  assign first_sum = first_partial - feedback;
  assign second_sum = second_partial + feedback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_state <= '0;
      second_state <= '0;
    end else begin
      first_state <= saturate(first_sum);
      second_state <= saturate(second_sum);
    end
  end

endmodule
