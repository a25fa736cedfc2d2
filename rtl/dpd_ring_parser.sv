// Ring input parser: packet alignment, forwarding with the hop count, and request fields.
module dpd_ring_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,

  input  logic        outstanding,               // an earlier request is not answered yet

  output logic        forward_valid,
  output logic        forward_first,
  output logic [7:0]  forward_data,

  output logic        request_end,
  output logic        request_good,              // known op with its length
  output logic        request_busy,
  output logic        request_write,
  output logic [3:0]  request_tag,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata
);

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] TOO_LONG = 4'd9;

  // ALIGNMENT
  // After reset the node ignores the input until a gap, so it never starts inside a packet.
  logic aligned;
  logic in_byte;
  logic previous_byte;
  logic first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (!ring_in_valid) begin
      aligned <= 1'b1;
    end
  end

  assign in_byte = ring_in_valid && aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_byte <= 1'b0;
    end else begin
      previous_byte <= in_byte;
    end
  end

  assign first = in_byte && !previous_byte;

  // POSITION
  logic [3:0] position;                  // bytes so far, saturates at TOO_LONG

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (first) begin
      position <= 4'd1;
    end else if (in_byte && position != TOO_LONG) begin
      position <= position + 4'd1;
    end
  end

  // PACKET KIND
  logic for_node_now;
  logic for_node;

  assign for_node_now = ring_in_data == 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for_node <= 1'b0;
    end else if (first) begin
      for_node <= for_node_now;
    end
  end

  // FORWARDING
  // A request loses one hop, a response passes unchanged.
  assign forward_valid = in_byte && (first ? !for_node_now : !for_node);
  assign forward_first = first;

  always_comb begin
    forward_data = ring_in_data;
    if (first && !ring_in_data[7]) begin
      forward_data[6:0] = ring_in_data[6:0] - 7'd1;
    end
  end

  // REQUEST FIELDS
  // Busy is decided at the first byte. A busy request leaves the address and data alone,
  // because they are held for the access in progress.
  logic [3:0] op;
  logic       take;
  logic       store;

  assign take = in_byte && !first && for_node;
  assign store = take && !request_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_busy <= 1'b0;
      op <= '0;
      request_tag <= '0;
    end else if (first && for_node_now) begin
      request_busy <= outstanding;
      op <= '0;
      request_tag <= '0;
    end else if (take && position == 4'd1) begin
      op <= ring_in_data[7:4];
      request_tag <= ring_in_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      case (position)
        4'd2: request_addr[15:8] <= ring_in_data;
        4'd3: request_addr[7:0] <= ring_in_data;
        4'd4: request_wdata[31:24] <= ring_in_data;
        4'd5: request_wdata[23:16] <= ring_in_data;
        4'd6: request_wdata[15:8] <= ring_in_data;
        4'd7: request_wdata[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // REQUEST END
  assign request_end = previous_byte && !ring_in_valid && for_node;
  assign request_good = (op == OP_READ && position == 4'd4) || (op == OP_WRITE && position == 4'd8);
  assign request_write = op == OP_WRITE;

endmodule
