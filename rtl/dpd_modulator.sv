// Ten block-parallel bandpass sigma-delta sub-modulators feeding the serializer byte stream.
module dpd_modulator
  import dpd_tx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [PHASES*INTERP_W-1:0] u_data,
  input  logic                       ser_idle,
  input  logic                       ser_invert,
  output logic [7:0]                 ser_data
);

  localparam int ROTATION = MOD_UNITS * MOD_KEEP / PHASES;   // 40 cycles, one block per unit

  logic [PHASES*INTERP_W-1:0]         group_data;
  logic [5:0]                         phase;
  logic [MOD_UNITS-1:0][MOD_KEEP-1:0] unit_bits;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    group_data <= u_data;
  end

  // ROTATION PHASE
  always_ff @(posedge clk) begin
    if (!rst_n || phase == 6'(ROTATION - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // SUB-MODULATORS
  for (genvar unit = 0; unit < MOD_UNITS; unit++) begin : g_unit
    dpd_submodulator #(
      .UNIT (unit)
    ) u_submodulator (
      .clk        (clk),
      .rst_n      (rst_n),
      .phase      (phase),
      .group_data (group_data),
      .bits       (unit_bits[unit])
    );
  end

  // OUTPUT ASSEMBLY
  dpd_mod_output u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase     (phase),
    .unit_bits (unit_bits),
    .ser_idle  (ser_idle),
    .ser_invert(ser_invert),
    .ser_data  (ser_data)
  );

endmodule
