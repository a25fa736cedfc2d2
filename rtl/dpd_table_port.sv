// Access port of one gain table: request select and the registers beside the macro.
module dpd_table_port
  import dpd_tx_pkg::*;
#(
  parameter int   TAP = 0,
  parameter logic COPY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  sample_phase,
  input  logic        table_role,

  input  logic        pd_read,
  input  logic [7:0]  pd_addr,

  input  logic        adp_req,
  input  logic        adp_we,
  input  logic [7:0]  adp_addr,
  input  logic [31:0] adp_wdata,

  input  logic        ring_req,
  input  logic        ring_we,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_grant,

  input  logic        init_write,
  input  logic [7:0]  init_addr,

  output logic [31:0] rdata
);

  localparam logic [1:0]  SLOT_PHASE = 2'(TAP);
  localparam logic [31:0] INIT_WORD = (TAP == 0) ? {GAIN_UNITY, 16'h0000} : 32'h0000_0000;

  logic        pd_slot;
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] wdata;

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rd_out;

  // SLOT OWNER
  // The active copy of tap m belongs to the predistorter in the cycle with sample_phase == m.
  assign pd_slot = (table_role == COPY) && (sample_phase == SLOT_PHASE);
  assign ring_grant = ring_req && !init_write && !pd_slot && !adp_req;

  // REQUEST SELECT
  always_comb begin
    request = 1'b0;
    write = 1'b0;
    address = adp_addr;
    wdata = adp_wdata;
    if (init_write) begin
      request = 1'b1;
      write = 1'b1;
      address = init_addr;
      wdata = INIT_WORD;
    end else if (pd_slot) begin
      request = pd_read;
      address = pd_addr;
    end else if (adp_req) begin
      request = 1'b1;
      write = adp_we;
    end else if (ring_req) begin
      request = 1'b1;
      write = ring_we;
      address = ring_addr;
      wdata = ring_wdata;
    end
  end

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= request;
      we_q <= write;
    end
  end

  // The macro reads its data pins only in a write cycle, so the data register loads only then.
  logic clk_write;

  dpd_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gclk        (clk_write)
  );

  always_ff @(posedge clk) begin
    addr_q <= address;
  end

  always_ff @(posedge clk_write) begin
    wdata_q <= wdata;
  end

  // MACRO
  dpd_table_ram u_ram (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // OUTPUT REGISTER
  // The macro output changes only on the edge of a read, so the register loads on the edge after.
  logic read_done;
  logic clk_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ce_q && !we_q;
    end
  end

  dpd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_mode),
    .gclk        (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rdata <= rd_out;
  end

  // ASSERTIONS
  adp_outside_pd_slot : assert property (@(posedge clk) disable iff (!rst_n) !(adp_req && pd_slot));
  adp_outside_init : assert property (@(posedge clk) disable iff (!rst_n) !(adp_req && init_write));

endmodule
