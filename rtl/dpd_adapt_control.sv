// Table init, swap, refresh and pass requests of the adaptation sequence.
module dpd_adapt_control
  import dpd_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        adapt_enable,
  input  logic        slot_strobe,
  input  logic        table_claim,          // ring table access decided or in service

  output logic        init_req,
  input  logic        init_ack,
  output logic        init_done,
  output logic        init_finished,        // init exchange closed

  output logic        swap_req,
  input  logic        swap_ack,

  output logic        refresh_req,
  input  logic        refresh_ack,

  output logic        pass_req,
  input  logic        pass_ack,
  input  logic [1:0]  pass_lag,
  input  logic [31:0] pass_error,

  output logic        capture_wanted,
  input  logic        capture_running,
  input  logic        capture_idle,
  input  logic        capture_complete,

  output logic        update_ready,
  output logic        shadow_busy,
  output logic [15:0] pass_count,
  output logic [15:0] swap_count,
  output logic [1:0]  last_lag,
  output logic [31:0] last_error
);

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_CAPTURE,
    STEP_PASS,
    STEP_READY
  } step_t;

  step_t step;
  logic capture_done;
  logic refresh_done;
  logic pass_dropped;                       // adapt_enable fell during the pass

  // TABLE INIT
  // init_req leaves reset high, since the table block leaves the same reset on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_req <= 1'b1;
      init_done <= 1'b0;
      init_finished <= 1'b0;
    end else begin
      if (init_req & init_ack) begin
        init_req <= 1'b0;
        init_done <= 1'b1;
      end
      if (init_done & ~init_ack) begin
        init_finished <= 1'b1;
      end
    end
  end

  // SEQUENCE STEPS
  logic sequence_start;
  logic refresh_start;
  logic pass_start;
  logic pass_finish;
  logic swap_start;
  logic swap_finish;

  logic sequence_stop;
  logic update_drop;

  // A new step waits for the capture and refresh exchanges of a step that a clear ended to close,
  // so no capture or refresh from before the clear counts as done in it.
  assign sequence_start = (step == STEP_IDLE) & adapt_enable & init_done & capture_idle & ~refresh_req
                          & ~refresh_ack;
  assign sequence_stop = (step == STEP_CAPTURE) & ~adapt_enable;

  // The refresh starts with a capture, or after it when an earlier acknowledge was still high.
  assign refresh_start = (step == STEP_CAPTURE) & (capture_running | capture_done) & ~refresh_done & ~refresh_req
                         & ~refresh_ack & ~table_claim;
  assign pass_start = (step == STEP_CAPTURE) & capture_done & refresh_done & capture_idle & adapt_enable
                      & ~pass_ack & ~table_claim;
  assign pass_finish = (step == STEP_PASS) & pass_ack;
  assign swap_start = (step == STEP_READY) & slot_strobe & adapt_enable & ~swap_req & ~swap_ack;
  assign swap_finish = (step == STEP_READY) & swap_req & swap_ack;
  assign update_drop = (step == STEP_READY) & ~adapt_enable & ~swap_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (sequence_start) begin
            step <= STEP_CAPTURE;
          end
        end
        STEP_CAPTURE: begin
          if (sequence_stop) begin
            step <= STEP_IDLE;
          end else if (pass_start) begin
            step <= STEP_PASS;
          end
        end
        STEP_PASS: begin
          if (pass_finish & (pass_dropped | ~adapt_enable)) begin
            step <= STEP_IDLE;
          end else if (pass_finish) begin
            step <= STEP_READY;
          end
        end
        default: begin
          if (swap_finish | update_drop) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  assign capture_wanted = (step == STEP_CAPTURE) & ~capture_done & adapt_enable;
  assign update_ready = (step == STEP_READY);

  // CAPTURE AND REFRESH PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_done <= 1'b0;
      refresh_done <= 1'b0;
    end else begin
      if (sequence_start) begin
        capture_done <= 1'b0;
      end else if (capture_complete) begin
        capture_done <= 1'b1;
      end

      if (sequence_start) begin
        refresh_done <= 1'b0;
      end else if (refresh_req & refresh_ack) begin
        refresh_done <= 1'b1;
      end
    end
  end

  // DROPPED PASS
  // A pass cannot be stopped once requested, so a clear during it lets it finish and keeps its
  // update from the swap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_dropped <= 1'b0;
    end else if (step != STEP_PASS) begin
      pass_dropped <= 1'b0;
    end else if (!adapt_enable) begin
      pass_dropped <= 1'b1;
    end
  end

  // REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_req <= 1'b0;
      pass_req <= 1'b0;
      swap_req <= 1'b0;
    end else begin
      if (refresh_req & refresh_ack) begin
        refresh_req <= 1'b0;
      end else if (refresh_start) begin
        refresh_req <= 1'b1;
      end

      if (pass_finish) begin
        pass_req <= 1'b0;
      end else if (pass_start) begin
        pass_req <= 1'b1;
      end

      if (swap_finish) begin
        swap_req <= 1'b0;
      end else if (swap_start) begin
        swap_req <= 1'b1;
      end
    end
  end

  assign shadow_busy = refresh_req | refresh_ack | pass_req | pass_ack;

  // COUNTS AND PASS RESULT
  // The gates open for the reset too, since these registers reset synchronously.
  logic clk_pass;
  logic clk_swap;

  dpd_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (!rst_n || pass_finish),
    .test_enable (test_mode),
    .gclk        (clk_pass)
  );

  dpd_clock_gate u_gate_swap (
    .clk         (clk),
    .enable      (!rst_n || swap_finish),
    .test_enable (test_mode),
    .gclk        (clk_swap)
  );

  always_ff @(posedge clk_pass) begin
    if (!rst_n) begin
      pass_count <= '0;
      last_lag <= '0;
      last_error <= '0;
    end else begin
      pass_count <= pass_count + 1'b1;
      last_lag <= pass_lag;
      last_error <= pass_error;
    end
  end

  always_ff @(posedge clk_swap) begin
    if (!rst_n) begin
      swap_count <= '0;
    end else begin
      swap_count <= swap_count + 1'b1;
    end
  end

endmodule
