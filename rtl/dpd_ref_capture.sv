// Reference capture writer: 1024 predistorter output samples, two to a word.
module dpd_ref_capture
  import dpd_tx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              z_valid,
  input  logic [15:0]       z_i,
  input  logic [15:0]       z_q,

  input  logic              cap_req,
  output logic              cap_ack,

  output logic              write_req,
  output logic [CAP_AW-1:0] write_addr,
  output logic [63:0]       write_data
);

  logic       running;
  logic [9:0] count;                    // next sample, 0 to 1023
  logic       take;

  assign take = running && z_valid;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cap_ack <= 1'b0;
      count <= '0;
    end else if (!cap_req) begin
      running <= 1'b0;
      cap_ack <= 1'b0;
      count <= '0;
    end else if (!running && !cap_ack) begin
      running <= 1'b1;
    end else if (take) begin
      count <= count + 10'd1;
      if (count == 10'(CAP_SAMPLES - 1)) begin
        running <= 1'b0;
        cap_ack <= 1'b1;
      end
    end
  end

  // SAMPLE PAIR
  // The macro takes the pair two cycles after the odd sample. Neither register changes again
  // before the next z_valid, four cycles later, so they drive the macro data pins directly.
  logic [31:0] even_sample;
  logic [31:0] odd_sample;
  logic        clk_even;
  logic        clk_odd;

  dpd_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (take && !count[0]),
    .test_enable (test_mode),
    .gclk        (clk_even)
  );

  dpd_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (take && count[0]),
    .test_enable (test_mode),
    .gclk        (clk_odd)
  );

  always_ff @(posedge clk_even) begin
    even_sample <= {z_i, z_q};
  end

  always_ff @(posedge clk_odd) begin
    odd_sample <= {z_i, z_q};
  end

  assign write_data = {odd_sample, even_sample};

  // WORD WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_req <= 1'b0;
    end else begin
      write_req <= take && count[0];
    end
  end

  always_ff @(posedge clk_odd) begin
    write_addr <= count[9:1];
  end

endmodule
