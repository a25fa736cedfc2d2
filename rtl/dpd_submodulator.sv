// Block sub-modulator: shifting input buffer, bandpass loop and 32-bit output register.
module dpd_submodulator
  import dpd_tx_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [5:0]                 phase,
  input  logic [PHASES*INTERP_W-1:0] group_data,
  output logic [MOD_KEEP-1:0]        bits         // newest decision in bit 0
);

  localparam int ROTATION = MOD_UNITS * MOD_KEEP / PHASES;   // cycles between blocks of one unit
  localparam int GROUPS = MOD_BLOCK / PHASES;
  localparam int STRIDE = PHASES - 1;                        // slot distance of successive groups
  localparam int DEPTH = STRIDE * (GROUPS - 1) + PHASES;
  localparam int BLOCK_PHASE = UNIT * MOD_KEEP / PHASES;
  localparam int START_PHASE = (UNIT == 0) ? MOD_OVERLAP : BLOCK_PHASE;
  localparam int HALF_W = INTERP_W - 1;                      // the loop takes u >>> 1 only

  logic [GROUPS-1:0]   write_group;
  logic [DEPTH-1:0][HALF_W-1:0] slot;               // packed, so that synthesis infers no memory
  logic                primed;
  logic [HALF_W-1:0]   half_sample;
  logic                decision;

  // WRITE SELECT
  always_comb begin
    for (int q = 0; q < GROUPS; q++) begin
      write_group[q] = (phase == 6'((BLOCK_PHASE + q) % ROTATION));
    end
  end

  // INPUT BUFFER
  // The loop takes u >>> 1, so each slot keeps bits 11:1 of its sample.
  // Group q of a block enters at slot 7q and every slot shifts down once a cycle, so
  // sample j of the block reaches slot 0 exactly j cycles after the block starts.
  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH - 1; s++) begin
      slot[s] <= slot[s+1];
      for (int q = 0; q < GROUPS; q++) begin
        if (write_group[q] && s >= STRIDE * q && s < STRIDE * q + PHASES) begin
          slot[s] <= group_data[(s - STRIDE * q) * INTERP_W + 1 +: HALF_W];
        end
      end
    end
  end

  // The top slot is read only after its write, so it loads the write data every cycle.
  always_ff @(posedge clk) begin
    slot[DEPTH-1] <= group_data[(PHASES - 1) * INTERP_W + 1 +: HALF_W];
  end

  // START AFTER RESET
  // Samples from before the reset are taken as zero until the first sample of this unit's first block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (phase == 6'(START_PHASE)) begin
      primed <= 1'b1;
    end
  end

  assign half_sample = primed ? slot[0] : '0;

  // LOOP
  dpd_mod_loop u_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .half_sample (half_sample),
    .decision    (decision)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    bits <= {bits[MOD_KEEP-2:0], decision};
  end

endmodule
