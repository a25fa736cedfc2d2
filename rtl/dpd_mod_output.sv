// Output assembly: one byte of a finished block each cycle into the ser_data port register.
module dpd_mod_output
  import dpd_tx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [5:0]                         phase,
  input  logic [MOD_UNITS-1:0][MOD_KEEP-1:0] unit_bits,
  input  logic                               ser_idle,
  input  logic                               ser_invert,
  output logic [7:0]                         ser_data
);

  localparam int ROTATION = MOD_UNITS * MOD_KEEP / PHASES;
  localparam int BYTES = MOD_KEEP / 8;
  localparam int BYTE_W = $clog2(BYTES);

  logic [5:0]          select;          // 4 * unit + byte
  logic                running;
  logic                wrapped;
  logic                select_valid;
  logic [MOD_KEEP-1:0] block_bits;
  logic [7:0]          block_byte;
  logic [7:0]          byte_data;
  logic                byte_valid;

  // SELECT
  // The selection runs two cycles behind the phase, so byte 0 of a block is taken in the
  // cycle right after its last decision has entered the unit's output register.
  always_ff @(posedge clk) begin
    select <= (phase == '0) ? 6'(ROTATION - 1) : phase - 1'b1;
  end

  // START AFTER RESET
  // The phase is also zero in the reset cycle, which must not count as the first wrap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      wrapped <= 1'b0;
      select_valid <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      wrapped <= wrapped || (running && phase == '0);
      select_valid <= wrapped;
      byte_valid <= select_valid;
    end
  end

  // BYTE
  // Byte b is taken b cycles after the last decision, so it has moved up b bits further.
  assign block_bits = unit_bits[select[5:BYTE_W]];

  always_comb begin
    block_byte = '0;
    for (int b = 0; b < BYTES; b++) begin
      if (select[BYTE_W-1:0] == BYTE_W'(b)) begin
        for (int p = 0; p < 8; p++) begin
          block_byte[p] = block_bits[MOD_KEEP - 1 - 7 * b - p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    byte_data <= block_byte;
  end

  // PORT REGISTER
  // The lane inversion sits in front of the port register, so ser_data keeps its clock-to-output.
  logic [7:0] port_byte;

  always_comb begin
    if (!rst_n || ser_idle || !byte_valid) begin
      port_byte = SER_IDLE;
    end else begin
      port_byte = byte_data;
    end
  end

  always_ff @(posedge clk) begin
    ser_data <= port_byte ^ {8{ser_invert}};
  end

endmodule
