`timescale 1ns/1ps

module dpd_tb_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  import dpd_tb_arith_pkg::*;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam int MAX_BYTES = 16;

  typedef ring_packet_t packet_t;

  // COUNTERS AND QUEUES
  longint  cycle;
  packet_t responses [$];
  packet_t forwarded [$];
  int      errors;
  int      timeout_cycles = 4000;
  logic [3:0] next_tag;

  longint  last_send_start;                   // cycle of byte 0 of the last request
  longint  last_send_end;                     // cycle of its last byte
  longint  last_reply_start;
  realtime last_send_end_time;

  initial begin
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    cycle = 0;
    errors = 0;
    next_tag = 4'd0;
  end

  always @(posedge clk_ring) begin
    cycle <= cycle + 1;
  end

  // OUTPUT MONITOR
  // Outputs are sampled at the falling edge, half a period after the node drives them.
  initial begin
    packet_t current;
    bit      open;
    open = 1'b0;
    current = '0;
    forever begin
      @(negedge clk_ring);
      if (ring_out_valid === 1'b1) begin
        if (!open) begin
          current = '0;
          current.start_cycle = cycle;
          open = 1'b1;
        end
        if (current.length < MAX_BYTES) begin
          current.bytes[current.length*8 +: 8] = ring_out_data;
        end
        current.length++;
      end else begin
        if (ring_out_valid !== 1'b0 && rst_ring_n === 1'b1) begin
          $display("BENCH FAIL ring_out_valid is %b at ring cycle %0d", ring_out_valid, cycle);
          errors++;
        end
        if (open) begin
          open = 1'b0;
          if (current.bytes[7]) begin
            responses.push_back(current);
          end else begin
            forwarded.push_back(current);
          end
        end
      end
    end
  end

  // SENDING
  task automatic send(input logic [MAX_BYTES*8-1:0] bytes, input int length);
    @(negedge clk_ring);
    last_send_start = cycle;
    for (int b = 0; b < length; b++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b*8 +: 8];
      if (b < length - 1) begin
        @(negedge clk_ring);
      end
    end
    last_send_end = cycle;
    last_send_end_time = $realtime;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  function automatic logic [MAX_BYTES*8-1:0] request_bytes(
    input logic [6:0] hop, input logic [3:0] op, input logic [3:0] tag, input logic [15:0] address,
    input logic [31:0] data);
    logic [MAX_BYTES*8-1:0] bytes;
    bytes = '0;
    bytes[7:0] = {1'b0, hop};
    bytes[15:8] = {op, tag};
    bytes[23:16] = address[15:8];
    bytes[31:24] = address[7:0];
    bytes[39:32] = data[31:24];
    bytes[47:40] = data[23:16];
    bytes[55:48] = data[15:8];
    bytes[63:56] = data[7:0];
    return bytes;
  endfunction

  // RESPONSES
  // Waits for the response with this tag, or returns found = 0 after the time-out.
  task automatic wait_response(input logic [3:0] tag, input int limit, output bit found, output packet_t response);
    int waited;
    found = 1'b0;
    waited = 0;
    response = '0;
    while (!found && waited < limit) begin
      while (responses.size() > 0 && !found) begin
        packet_t candidate;
        candidate = responses.pop_front();
        if (candidate.bytes[11:8] == tag) begin
          response = candidate;
          found = 1'b1;
        end else begin
          $display("BENCH FAIL ring response with tag %0d while waiting for tag %0d", candidate.bytes[11:8], tag);
          errors++;
        end
      end
      if (!found) begin
        @(negedge clk_ring);
        waited++;
      end
    end
    if (found) begin
      last_reply_start = response.start_cycle;
    end
  endtask

  function automatic bit well_formed(input packet_t response, input bit is_read);
    logic [3:0] status;
    status = response.bytes[15:12];
    if (response.bytes[7:0] != 8'h80) begin
      return 1'b0;
    end
    if (status == 4'd0 && is_read) begin
      return response.length == 6;
    end
    return response.length == 2;
  endfunction

  // ACCESSES
  task automatic access(input logic [3:0] op, input logic [15:0] address, input logic [31:0] data,
                        output logic [3:0] status, output logic [31:0] rdata);
    logic [3:0] tag;
    bit found;
    packet_t response;
    tag = next_tag;
    next_tag = next_tag + 4'd1;
    send(request_bytes(7'd0, op, tag, address, data), (op == OP_WRITE) ? 8 : 4);
    wait_response(tag, timeout_cycles, found, response);
    rdata = 32'hXXXX_XXXX;
    if (!found) begin
      $display("BENCH FAIL ring access op %0d address 0x%04h had no response in %0d ring cycles",
               op, address, timeout_cycles);
      errors++;
      status = 4'hF;
      return;
    end
    if (!well_formed(response, op == OP_READ)) begin
      $display("BENCH FAIL malformed ring response, %0d bytes, first 0x%02h", response.length, response.bytes[7:0]);
      errors++;
    end
    status = response.bytes[15:12];
    rdata = {response.bytes[23:16], response.bytes[31:24], response.bytes[39:32], response.bytes[47:40]};
  endtask

  task automatic read(input logic [15:0] address, output logic [3:0] status, output logic [31:0] rdata);
    access(OP_READ, address, 32'h0, status, rdata);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic [3:0] status);
    logic [31:0] unused;
    access(OP_WRITE, address, data, status, unused);
  endtask

  // Reads for a node three hops on, back to back with one-cycle gaps. The train leaves the node no
  // gap for a response of its own.
  task automatic forward_train(input int packets);
    for (int n = 0; n < packets; n++) begin
      send(request_bytes(7'd3, OP_READ, 4'(n), 16'h0100 + 16'(n), 32'h0), 4);
    end
  endtask

  // Sends any byte string as a request and returns its response, if one comes.
  task automatic raw(input logic [MAX_BYTES*8-1:0] bytes, input int length, input int limit,
                     output bit found, output packet_t response);
    send(bytes, length);
    found = 1'b0;
    response = '0;
    for (int waited = 0; waited < limit && !found; waited++) begin
      if (responses.size() > 0) begin
        response = responses.pop_front();
        found = 1'b1;
      end else begin
        @(negedge clk_ring);
      end
    end
  endtask

endmodule
