// Reference and feedback capture requests, with the obs gate wait, the time-out and the abandon count.
module dpd_capture_request
  import dpd_tx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    capture_wanted,
  input  logic                    transmit,
  input  logic                    window,
  input  logic                    gates_open,
  input  logic [LOOP_DELAY_W-1:0] loop_delay_setting,

  output logic                    cap_req,
  input  logic                    cap_ack,

  output logic                    fb_req,
  output logic [LOOP_DELAY_W-1:0] loop_delay,
  input  logic                    fb_ack,       // clk_obs
  input  logic                    fb_idle,      // clk_obs

  output logic                    capture_running,
  output logic                    capture_idle,
  output logic                    capture_complete,
  output logic [15:0]             abandon_count
);

  // Cycles from the obs gate enable rising until fb_idle, through both synchronisers, shows
  // the obs side as it is after the gate reopened.
  localparam int OBS_SETTLE = 32;
  localparam int SETTLE_W = $clog2(OBS_SETTLE + 1);

  // Observation samples allowed beyond the loop delay and the capture itself.
  localparam int FB_MARGIN = 32;
  localparam int TIMEOUT_W = LOOP_DELAY_W + 3;
  localparam logic [LOOP_DELAY_W:0] TIMEOUT_BASE = (LOOP_DELAY_W + 1)'(CAP_SAMPLES + FB_MARGIN);

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_RUN,
    CAPTURE_DROP
  } capture_state_t;

  // FEEDBACK SYNCHRONISERS
  logic fb_ack_sync;
  logic fb_idle_sync;

  dpd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_fb_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fb_ack),
    .q     (fb_ack_sync)
  );

  dpd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_fb_idle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fb_idle),
    .q     (fb_idle_sync)
  );

  // OBS GATE SETTLE
  logic [SETTLE_W-1:0] settle_count;
  logic obs_ready;

  assign obs_ready = (settle_count == SETTLE_W'(OBS_SETTLE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!gates_open) begin
      settle_count <= '0;
    end else if (!obs_ready) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // STATE
  capture_state_t state;
  logic [TIMEOUT_W-1:0] timeout_count;
  logic capture_start;
  logic capture_abandon;
  logic capture_closed;

  // cap_ack is low in CAPTURE_IDLE, since the drop waits for it and the reset clears both sides.
  // fb_ack is checked besides fb_idle because the two cross through separate synchronisers.
  assign capture_start = (state == CAPTURE_IDLE) & capture_wanted & transmit & window & obs_ready
                         & fb_idle_sync & ~fb_ack_sync;
  assign capture_complete = (state == CAPTURE_RUN) & cap_ack & fb_ack_sync;
  assign capture_abandon = (state == CAPTURE_RUN) & ~capture_complete & (~transmit | (timeout_count == '0));
  assign capture_closed = (state == CAPTURE_DROP) & ~cap_ack & ~fb_ack_sync & fb_idle_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CAPTURE_IDLE;
      cap_req <= 1'b0;
      fb_req <= 1'b0;
    end else begin
      case (state)
        CAPTURE_IDLE: begin
          if (capture_start) begin
            state <= CAPTURE_RUN;
            cap_req <= 1'b1;
            fb_req <= 1'b1;
          end
        end
        CAPTURE_RUN: begin
          if (capture_complete | capture_abandon) begin
            state <= CAPTURE_DROP;
            cap_req <= 1'b0;
            fb_req <= 1'b0;
          end
        end
        default: begin
          if (capture_closed) begin
            state <= CAPTURE_IDLE;
          end
        end
      endcase
    end
  end

  assign capture_running = (state == CAPTURE_RUN);
  assign capture_idle = (state == CAPTURE_IDLE);

  // LOOP DELAY
  // Follows the register only while no feedback exchange is open, so it is static whenever
  // the obs side may use it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_delay <= '0;
    end else if (state == CAPTURE_IDLE) begin
      loop_delay <= loop_delay_setting;
    end
  end

  // TIME-OUT
  // Loaded with four core cycles for each observation sample of the loop delay, the capture
  // and the margin, which assumes one observation sample in every clk_obs cycle.
  logic [LOOP_DELAY_W:0] timeout_samples;

  assign timeout_samples = {1'b0, loop_delay_setting} + TIMEOUT_BASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else if (capture_start) begin
      timeout_count <= {timeout_samples, 2'b11};
    end else if ((state == CAPTURE_RUN) && (timeout_count != '0)) begin
      timeout_count <= timeout_count - 1'b1;
    end
  end

  // ABANDON COUNT
  logic clk_abandon;

  dpd_clock_gate u_gate_abandon (
    .clk         (clk),
    .enable      (!rst_n || capture_abandon),
    .test_enable (test_mode),
    .gclk        (clk_abandon)
  );

  always_ff @(posedge clk_abandon) begin
    if (!rst_n) begin
      abandon_count <= '0;
    end else begin
      abandon_count <= abandon_count + 1'b1;
    end
  end

endmodule
