// Ring end of the register crossing to the core: level request, acknowledge and time-out.
module dpd_ring_crossing
  import dpd_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        accept,                    // a good request for the node, not busy
  input  logic        accept_write,
  input  logic [3:0]  accept_tag,
  input  logic        response_sent,

  output logic        outstanding,
  output logic        response_ready,
  output logic [1:0]  response_status,
  output logic [3:0]  response_tag,
  output logic        response_read,
  output logic [31:0] response_data,

  output logic        rc_req,
  output logic        rc_we,
  input  logic        cr_ack,                    // clk_core
  input  logic [1:0]  cr_status,                 // clk_core, held while cr_ack is high
  input  logic [31:0] cr_rdata                   // clk_core, held while cr_ack is high
);

  // 1024 ring cycles (10.24 us) cover the longest core answer, a capture read held off by a
  // whole adaptation pass at one lane (6,500 core cycles, 6.1 us), with its synchronisers.
  localparam int TIMEOUT_CYCLES = 1024;
  localparam int TIMER_W = $clog2(TIMEOUT_CYCLES);

  // ACKNOWLEDGE SYNCHRONISER
  logic ack;

  dpd_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cr_ack),
    .q     (ack)
  );

  // SEQUENCE
  // After reset the node waits one time-out before its first request, so that an access
  // the core took before the reset has finished and its acknowledge has fallen.
  logic               recovering;
  logic               releasing;                 // request dropped, acknowledge still high
  logic [TIMER_W-1:0] timer;
  logic               timer_done;

  assign timer_done = timer == TIMER_W'(TIMEOUT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovering <= 1'b1;
      releasing <= 1'b0;
      rc_req <= 1'b0;
      timer <= '0;
    end else if (recovering) begin
      if (!timer_done) begin
        timer <= timer + 1'b1;
      end else if (!ack) begin
        recovering <= 1'b0;
        timer <= '0;
      end
    end else if (rc_req) begin
      timer <= timer + 1'b1;
      if (ack || timer_done) begin
        rc_req <= 1'b0;
        releasing <= 1'b1;
        timer <= '0;
      end
    end else if (releasing) begin
      if (!ack) begin
        releasing <= 1'b0;
      end
    end else if (outstanding && !response_ready) begin
      rc_req <= 1'b1;
    end
  end

  // OUTSTANDING ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      if (response_sent) begin
        outstanding <= 1'b0;
        response_ready <= 1'b0;
      end
      if (accept) begin
        outstanding <= 1'b1;
      end
      if (rc_req && (ack || timer_done)) begin
        response_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rc_we <= accept_write;
      response_tag <= accept_tag;
    end
  end

  assign response_read = !rc_we;

  // RESPONSE CAPTURE
  // Status and data are held by the core while its acknowledge is high.
  always_ff @(posedge clk) begin
    if (rc_req && ack) begin
      response_status <= cr_status;
      response_data <= cr_rdata;
    end else if (rc_req && timer_done) begin
      response_status <= STATUS_ERROR;
    end
  end

endmodule
