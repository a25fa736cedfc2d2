// Baseband ingress: two-entry skid buffer and the four-cycle sample phase.
module dpd_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] bb_i,
  input  logic [15:0] bb_q,
  input  logic        bb_valid,
  output logic        bb_ready,
  input  logic        window,
  output logic [1:0]  sample_phase,
  output logic        x_valid,
  output logic [15:0] x_i,
  output logic [15:0] x_q,
  output logic        underrun
);

  logic        ready_q;
  logic [1:0]  count;
  logic [31:0] entry_0;                 // head
  logic [31:0] entry_1;
  logic        push;
  logic        take;
  logic [1:0]  count_after_take;
  logic [1:0]  count_next;
  logic        x_empty;                 // x is a fill sample
  logic        stream_seen;             // a sample left the buffer in this window

  // HANDSHAKE
  // The core reset forces bb_ready low at once, without waiting for an edge.
  assign bb_ready = ready_q & rst_n;

  assign push = bb_valid & ready_q;
  assign take = (sample_phase == 2'd3) && (count != 2'd0);
  assign count_after_take = count - {1'b0, take};
  assign count_next = count_after_take + {1'b0, push};

  // SAMPLE PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_phase <= 2'd0;
    end else begin
      sample_phase <= sample_phase + 2'd1;
    end
  end

  assign x_valid = (sample_phase == 2'd0);

  // SKID BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= window && (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_0 <= entry_1;
    end
    if (push) begin
      if (count_after_take == 2'd0) begin
        entry_0 <= {bb_i, bb_q};
      end else begin
        entry_1 <= {bb_i, bb_q};
      end
    end
  end

  // SAMPLE OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_i <= 16'd0;
      x_q <= 16'd0;
      x_empty <= 1'b1;
    end else if (sample_phase == 2'd3) begin
      x_empty <= !take;
      if (take) begin
        x_i <= entry_0[31:16];
        x_q <= entry_0[15:0];
      end else begin
        x_i <= 16'd0;
        x_q <= 16'd0;
      end
    end
  end

  // UNDERRUN
  // The fill samples before the first sample of a window are expected, so they do not count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_seen <= 1'b0;
      underrun <= 1'b0;
    end else begin
      if (!window) begin
        stream_seen <= 1'b0;
      end else if (take) begin
        stream_seen <= 1'b1;
      end
      if (x_valid && window && x_empty && stream_seen) begin
        underrun <= 1'b1;
      end
    end
  end

endmodule
