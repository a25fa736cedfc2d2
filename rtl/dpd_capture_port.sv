// Access port of one capture buffer: request order, macro controls and read register.
module dpd_capture_port
  import dpd_tx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     write_req,
  input  logic [CAP_AW-1:0]        write_addr,
  input  logic                     adp_req,
  input  logic [CAP_AW-1:0]        adp_addr,
  input  logic                     ring_req,
  input  logic [CAP_AW-1:0]        ring_addr,
  output logic                     ring_grant,

  output logic [CAP_MACROS-1:0]    macro_enable,
  output logic                     macro_write,
  output logic [6:0]               macro_addr,
  input  logic [CAP_MACROS*64-1:0] macro_rdata,
  output logic [63:0]              rdata
);

  // REQUEST ORDER
  // The writer goes first, then the adaptation, and the ring takes a cycle that both leave free.
  logic              access;
  logic [CAP_AW-1:0] access_addr;

  assign ring_grant = ring_req && !write_req && !adp_req;
  assign access = write_req || adp_req || ring_req;

  always_comb begin
    if (write_req) begin
      access_addr = write_addr;
    end else if (adp_req) begin
      access_addr = adp_addr;
    end else begin
      access_addr = ring_addr;
    end
  end

  // INPUT REGISTERS
  logic       read_issued;
  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      for (int m = 0; m < CAP_MACROS; m++) begin
        macro_enable[m] <= access && access_addr[CAP_AW-1:7] == m[1:0];
      end
      macro_write <= write_req;
      read_issued <= access && !write_req;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      macro_addr <= access_addr[6:0];
      read_macro <= access_addr[CAP_AW-1:7];
    end
  end

  // READ REGISTER
  logic       read_done;
  logic [1:0] done_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      done_macro <= read_macro;
    end
  end

  logic clk_read;

  dpd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_mode),
    .gclk        (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rdata <= macro_rdata[done_macro*64 +: 64];
  end

  // CHECKS
  // The controller never runs a pass during a reference capture, so the writer never displaces a read.
  write_and_read_apart: assert property (@(posedge clk) disable iff (!rst_n) !(write_req && adp_req));

endmodule
