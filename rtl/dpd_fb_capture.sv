// Feedback capture writer on the observation clock: loop delay, then 1024 valid samples.
module dpd_fb_capture
  import dpd_tx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [31:0]             obs_data,
  input  logic                    obs_valid,

  input  logic                    fb_req,             // clk_core
  input  logic [LOOP_DELAY_W-1:0] loop_delay,         // clk_core, static while fb_req is high
  output logic                    fb_ack,
  output logic                    fb_idle,

  output logic                    write_enable,
  output logic [CAP_AW-1:0]       write_addr,
  output logic [63:0]             write_data
);

  // REQUEST SYNCHRONISER
  // Reset high, so that a request still high after an obs reset must be seen low before it counts.
  logic request;

  dpd_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fb_req),
    .q     (request)
  );

  // PORT REGISTERS
  logic        sample_valid;
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= obs_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (obs_valid) begin
      sample <= obs_data;
    end
  end

  // SEQUENCE
  // After reset nothing is idle, active or acknowledged until the request is seen low.
  logic                    active;
  logic [LOOP_DELAY_W-1:0] delay;        // samples still to skip
  logic [9:0]              count;        // next sample to write
  logic                    take;

  assign take = active && sample_valid && delay == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fb_ack <= 1'b0;
      fb_idle <= 1'b0;
      delay <= '0;
      count <= '0;
    end else if (!request) begin
      active <= 1'b0;
      fb_ack <= 1'b0;
      fb_idle <= 1'b1;
      count <= '0;
    end else if (fb_idle) begin
      active <= 1'b1;
      fb_idle <= 1'b0;
      delay <= loop_delay;
    end else if (active && sample_valid) begin
      if (delay != '0) begin
        delay <= delay - 1'b1;
      end else begin
        count <= count + 10'd1;
        if (count == 10'(CAP_SAMPLES - 1)) begin
          active <= 1'b0;
          fb_ack <= 1'b1;
        end
      end
    end
  end

  // WORD WRITE
  // The clock is a quarter of the core rate, so the macro takes its controls straight from this logic.
  logic [31:0] even_sample;

  always_ff @(posedge clk) begin
    if (take && !count[0]) begin
      even_sample <= sample;
    end
  end

  assign write_enable = take && count[0];
  assign write_addr = count[9:1];
  assign write_data = {sample, even_sample};

endmodule
