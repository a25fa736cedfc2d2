`timescale 1ns/1ps

module dpd_tb_observer (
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
  // Each predistorter output is entered with the time at which the transmitter sends it. The obs
  // side samples, at each of its edges, the last sample sent one loop delay earlier, or silence
  // when the chain has stopped, so the obs phase decides which sample it sees, as it would on air.
  sample_t     line [LINE];                   // by predistorter sample, modulo the line
  realtime     line_time [LINE];
  longint      written;
  longint      read_index;                    // next entry not yet due
  realtime     sample_period;

  // OBSERVATION RECORD
  sample_t     sent [LINE];                   // by valid observation sample, modulo the line
  longint      sent_source [LINE];            // predistorter sample it answers, or -1
  realtime     sent_time [LINE];
  longint      valid_count;

  initial begin
    obs_data = '0;
    obs_valid = 1'b0;
    written = 0;
    read_index = 0;
    valid_count = 0;
    sample_period = 3.764704ns;
  end

  task automatic set_loop_delay(input int samples);
    loop_delay = samples;
  endtask

  task automatic push(input sample_t z, input realtime sent_at, input realtime period);
    line[written % LINE] = z;
    line_time[written % LINE] = sent_at;
    sample_period = period;
    written++;
  endtask

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk_obs) begin
    sample_t y;
    longint source;
    realtime seen;
    seen = $realtime - loop_delay * sample_period;
    while (read_index < written && line_time[read_index % LINE] <= seen) begin
      read_index++;
    end
    source = read_index - 1;
    if (source < 0 || read_index + LINE / 2 < written || seen - line_time[source % LINE] >= sample_period) begin
      source = -1;
    end
    y = '0;
    if (source >= 0) begin
      y = pa_model(line[source % LINE], compression, phase_slope);
    end
    if (enable) begin
      obs_data <= sample_word(y);
      obs_valid <= 1'b1;
      sent[valid_count % LINE] = y;
      sent_source[valid_count % LINE] = source;
      sent_time[valid_count % LINE] = $realtime;
      valid_count++;
    end else begin
      obs_data <= '0;
      obs_valid <= 1'b0;
    end
  end

endmodule
