`timescale 1ns/1ps

module dpd_tb_observer (
  input  logic        clk_core,
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  output logic [31:0] obs_data,
  output logic        obs_valid
);

  import dpd_tb_arith_pkg::*;

  localparam int LINE = 1 << 18;

  // PA SETTINGS
  int          loop_delay = 400;              // samples from the PA input to the observation port
  int          compression = 5000;            // gain loss at full power, 1/16384 units
  int          phase_slope = 1600;            // angle at full power, 1/16384 rad
  bit          enable = 1'b1;

  // DELAY LINE
  // The core side writes what the transmitter sends in every sample period of four core cycles,
  // zero while the chain is stopped, and the obs side reads one entry every obs cycle, so the line
  // is a delay in time. line_source holds the predistorter sample of each entry, or -1.
  sample_t     line [LINE];
  longint      line_source [LINE];
  longint      written;
  longint      read_index;
  bit          reading;

  // OBSERVATION RECORD
  longint      obs_cycle;
  sample_t     sent [LINE];                   // by valid sample, modulo the line
  longint      sent_source [LINE];            // line index each valid sample came from
  realtime     sent_time [LINE];
  longint      valid_count;

  initial begin
    obs_data = '0;
    obs_valid = 1'b0;
    written = 0;
    read_index = 0;
    reading = 1'b0;
    obs_cycle = 0;
    valid_count = 0;
    foreach (line[k]) begin
      line[k] = '0;
    end
  end

  // A new loop delay takes effect at once, as after a change of fiber.
  task automatic set_loop_delay(input int samples);
    loop_delay = samples;
    reading = 1'b0;
  endtask

  task automatic push(input sample_t z, input longint source);
    line[written % LINE] = z;
    line_source[written % LINE] = source;
    written++;
  endtask

  always @(posedge clk_obs) begin
    obs_cycle <= obs_cycle + 1;
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk_obs) begin
    sample_t y;
    if (!reading && written > loop_delay + 4) begin
      read_index = written - loop_delay;
      reading = 1'b1;
    end
    if (reading && enable) begin
      y = pa_model(line[read_index % LINE], compression, phase_slope);
      read_index++;
      obs_data <= sample_word(y);
      obs_valid <= 1'b1;
      sent[valid_count % LINE] = y;
      sent_source[valid_count % LINE] = line_source[(read_index - 1) % LINE];
      sent_time[valid_count % LINE] = $realtime;
      valid_count++;
    end else begin
      obs_data <= '0;
      obs_valid <= 1'b0;
    end
  end

endmodule
