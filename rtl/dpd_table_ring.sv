// Ring access to the gain tables in cycles that neither the predistorter nor the adaptation uses.
module dpd_table_ring
  import dpd_tx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              table_role,

  input  logic              ring_tbl_req,
  input  logic              ring_tbl_we,
  input  logic [10:0]       ring_tbl_addr,
  input  logic [31:0]       ring_tbl_wdata,
  output logic              ring_tbl_ack,
  output logic [31:0]       ring_tbl_rdata,

  output logic [TABLES-1:0] ring_req,
  output logic              ring_we,
  output logic [7:0]        ring_addr,
  output logic [31:0]       ring_wdata,
  input  logic [TABLES-1:0] ring_grant,
  input  logic [TABLES*32-1:0] table_rdata
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_READ,
    RING_DONE
  } ring_state_t;

  ring_state_t state;
  logic [1:0]  read_count;
  logic [2:0]  target;
  logic [2:0]  served;                  // table that took the access
  logic [31:0] served_word;

  // TARGET TABLE
  // The shadow bit is resolved against the role of the cycle that serves the access.
  assign target = {ring_tbl_addr[9:8], ring_tbl_addr[10] ^ table_role};

  always_comb begin
    ring_req = '0;
    if (state == RING_WAIT && ring_tbl_req) begin
      ring_req[target] = 1'b1;
    end
  end

  assign ring_we = ring_tbl_we;
  assign ring_addr = ring_tbl_addr[7:0];
  assign ring_wdata = ring_tbl_wdata;
  assign served_word = table_rdata[32*served +: 32];

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RING_IDLE;
      read_count <= 2'd0;
      served <= 3'd0;
      ring_tbl_ack <= 1'b0;
    end else begin
      case (state)
        RING_IDLE: begin
          if (ring_tbl_req) begin
            state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (!ring_tbl_req) begin
            state <= RING_IDLE;
          end else if (|ring_grant) begin
            state <= RING_READ;
            read_count <= 2'd0;
            served <= target;
          end
        end
        RING_READ: begin
          read_count <= read_count + 2'd1;
          if (read_count == 2'd2) begin
            ring_tbl_ack <= ring_tbl_req;
            if (ring_tbl_req) begin
              state <= RING_DONE;
            end else begin
              state <= RING_IDLE;
            end
          end
        end
        default: begin
          if (!ring_tbl_req) begin
            ring_tbl_ack <= 1'b0;
            state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  logic clk_read;

  dpd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (state == RING_READ && read_count == 2'd2),
    .test_enable (test_mode),
    .gclk        (clk_read)
  );

  always_ff @(posedge clk_read) begin
    ring_tbl_rdata <= served_word;
  end

  // ASSERTIONS
  ring_tap_in_range : assert property (@(posedge clk) disable iff (!rst_n) !(ring_tbl_req && ring_tbl_addr[9:8] == 2'd3));

endmodule
