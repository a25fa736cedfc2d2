// Refresh and pass handshakes and the sample window counters of the pass.
module dpd_pass_sequencer #(
  parameter int WINDOW = 3,                     // cycles a sample
  parameter int DONE_OFFSET = 34                // last write request of a sample, from its window start
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               refresh_req,
  output logic               refresh_ack,
  input  logic               pass_req,
  output logic               pass_ack,

  input  logic               refresh_done,
  input  logic               front_go,
  input  logic signed [1:0]  lag,

  output logic               refresh_start,
  output logic               refresh_run,
  output logic               pass_start,
  output logic               pass_run,
  output logic [2:0]         phase,             // cycle within the newest sample window
  output logic signed [10:0] slot,              // newest sample window, y(slot) is its feedback sample
  output logic signed [10:0] last_slot          // 1022 + lag
);

  localparam int DONE_SLOTS = DONE_OFFSET / WINDOW;
  localparam int DONE_PHASE = DONE_OFFSET % WINDOW;

  // HANDSHAKES
  // An operation whose request fell early still completes, but raises no acknowledge.
  logic refresh_busy;
  logic pass_busy;
  logic pass_done;

  assign refresh_start = !refresh_busy && !pass_busy && refresh_req && !refresh_ack;
  assign pass_start = !refresh_busy && !pass_busy && !refresh_start && pass_req && !pass_ack;
  assign refresh_run = refresh_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_busy <= 1'b0;
      refresh_ack <= 1'b0;
    end else begin
      if (refresh_start) begin
        refresh_busy <= 1'b1;
      end else if (refresh_done) begin
        refresh_busy <= 1'b0;
      end
      if (refresh_busy && refresh_done && refresh_req) begin
        refresh_ack <= 1'b1;
      end else if (!refresh_req) begin
        refresh_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_ack <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_busy <= 1'b1;
      end else if (pass_done) begin
        pass_busy <= 1'b0;
      end
      if (pass_done && pass_req) begin
        pass_ack <= 1'b1;
      end else if (!pass_req) begin
        pass_ack <= 1'b0;
      end
    end
  end

  // SAMPLE WINDOWS
  // The front starts one cycle ahead of the first window, so its first feedback read
  // is set up exactly like every later one.
  assign last_slot = 11'sd1022 + 11'(lag);
  assign pass_done = pass_run && slot == last_slot + 11'(DONE_SLOTS) && phase == 3'(DONE_PHASE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_run <= 1'b0;
      phase <= '0;
      slot <= '0;
    end else if (front_go) begin
      pass_run <= 1'b1;
      phase <= 3'(WINDOW - 1);
      slot <= -11'sd1;
    end else if (pass_run) begin
      pass_run <= !pass_done;
      if (phase == 3'(WINDOW - 1)) begin
        phase <= '0;
        slot <= slot + 11'sd1;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

endmodule
