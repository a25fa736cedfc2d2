// Ring output: forwarded bytes, the node's responses in gaps, and the port register.
module dpd_ring_output
  import dpd_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        forward_valid,
  input  logic        forward_first,
  input  logic [7:0]  forward_data,

  input  logic        access_ready,
  input  logic [1:0]  access_status,
  input  logic [3:0]  access_tag,
  input  logic        access_read,
  input  logic [31:0] access_data,
  output logic        access_sent,

  input  logic        immediate_valid,
  input  logic [1:0]  immediate_status,
  input  logic [3:0]  immediate_tag,

  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid
);

  // A response starts only with the buffer empty, and then at most its six bytes arrive
  // before the first forwarded byte can leave, so six entries never overflow.
  localparam int DEPTH = 6;
  localparam logic [2:0] LAST_ENTRY = 3'(DEPTH - 1);

  // FORWARD BUFFER
  logic [7:0] entry_data [DEPTH];
  logic       entry_first [DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [2:0] count;
  logic       empty;
  logic       head_valid;
  logic       head_first;
  logic [7:0] head_data;
  logic       push;
  logic       pop;

  assign empty = count == '0;
  assign head_valid = !empty || forward_valid;
  assign head_first = empty ? forward_first : entry_first[read_pointer];
  assign head_data = empty ? forward_data : entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= forward_data;
      entry_first[write_pointer] <= forward_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? 3'd0 : read_pointer + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // IMMEDIATE RESPONSES
  // Busy and error responses queue in request order. A master keeps at most four requests to
  // the node waiting for their responses, and a response that finds the queue full is dropped.
  localparam int QUEUE_DEPTH = 4;

  logic [5:0] queue_entry [QUEUE_DEPTH];      // {status, tag}
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       immediate_pending;
  logic [1:0] immediate_status_held;
  logic [3:0] immediate_tag_held;
  logic       immediate_sent;

  assign queue_push = immediate_valid && (queue_count != 3'(QUEUE_DEPTH) || immediate_sent);
  assign immediate_pending = queue_count != '0;
  assign {immediate_status_held, immediate_tag_held} = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {immediate_status, immediate_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (immediate_sent) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push && !immediate_sent) begin
        queue_count <= queue_count + 3'd1;
      end else if (immediate_sent && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // RESPONSE SEQUENCE
  // A response waits for a gap: the last output cycle idle and no forwarded byte waiting.
  logic       sending;
  logic       send_access;                 // the access response, else the immediate one
  logic [2:0] send_index;
  logic       start;
  logic       use_access;
  logic [2:0] index;
  logic [2:0] last_index;
  logic [1:0] status;
  logic [3:0] tag;
  logic       done;
  logic [7:0] response_byte;

  assign start = !sending && (access_ready || immediate_pending) && !ring_out_valid && !head_valid;
  assign use_access = sending ? send_access : access_ready;
  assign index = sending ? send_index : 3'd0;
  assign status = use_access ? access_status : immediate_status_held;
  assign tag = use_access ? access_tag : immediate_tag_held;
  assign last_index = use_access && access_read && access_status == STATUS_OK ? 3'd5 : 3'd1;
  assign done = sending && send_index == last_index;
  assign access_sent = done && send_access;
  assign immediate_sent = done && !send_access;

  always_comb begin
    case (index)
      3'd0: response_byte = 8'h80;
      3'd1: response_byte = {2'b00, status, tag};
      3'd2: response_byte = access_data[31:24];
      3'd3: response_byte = access_data[23:16];
      3'd4: response_byte = access_data[15:8];
      default: response_byte = access_data[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_access <= 1'b0;
      send_index <= '0;
    end else if (start) begin
      sending <= 1'b1;
      send_access <= access_ready;
      send_index <= 3'd1;
    end else if (done) begin
      sending <= 1'b0;
    end else if (sending) begin
      send_index <= send_index + 3'd1;
    end
  end

  // FORWARD SEQUENCE
  // A packet from the buffer starts only after an idle output cycle, which keeps the gap
  // that the response may have taken.
  logic forward_now;

  assign forward_now = !sending && head_valid && !(head_first && ring_out_valid);
  assign pop = forward_now && !empty;
  assign push = forward_valid && !(forward_now && empty);

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (sending || start) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_byte;
    end else if (forward_now) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= head_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // CHECKS
  buffer_never_full: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 3'(DEPTH)));

endmodule
