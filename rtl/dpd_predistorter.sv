// Three-tap LUT memory-polynomial predistorter with its six gain tables.
module dpd_predistorter
  import dpd_tx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       pd_active,
  input  logic [1:0]                 sample_phase,
  input  logic                       x_valid,
  input  logic [15:0]                x_i,
  input  logic [15:0]                x_q,

  input  logic                       init_req,
  output logic                       init_ack,
  input  logic                       swap_req,
  output logic                       swap_ack,
  output logic                       table_role,

  input  logic [TABLES-1:0]          adp_tbl_req,
  input  logic [TABLES-1:0]          adp_tbl_we,
  input  logic [TABLES*TABLE_AW-1:0] adp_tbl_addr,
  input  logic [TABLES*32-1:0]       adp_tbl_wdata,
  output logic [TABLES*32-1:0]       tbl_adp_rdata,

  input  logic                       ring_tbl_req,
  input  logic                       ring_tbl_we,
  input  logic [10:0]                ring_tbl_addr,
  input  logic [31:0]                ring_tbl_wdata,
  output logic                       ring_tbl_ack,
  output logic [31:0]                ring_tbl_rdata,

  output logic                       z_valid,
  output logic [15:0]                z_i,
  output logic [15:0]                z_q
);

  logic phase_0;
  logic phase_2;
  logic phase_3;

  assign phase_0 = (sample_phase == 2'd0);
  assign phase_2 = (sample_phase == 2'd2);
  assign phase_3 = (sample_phase == 2'd3);

  // SAMPLES SINCE RESET
  // Counts samples up to 6, so taps that would reach before the first sample read zero.
  logic [2:0] sample_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= 3'd0;
    end else if (x_valid && sample_count != 3'd6) begin
      sample_count <= sample_count + 3'd1;
    end
  end

  // SAMPLE HISTORY
  logic [31:0] history [6];
  logic        clk_history;

  dpd_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (test_mode),
    .gclk        (clk_history)
  );

  always_ff @(posedge clk_history) begin
    history[0] <= {x_i, x_q};
    for (int k = 1; k < 6; k++) begin
      history[k] <= history[k-1];
    end
  end

  // MAGNITUDE INDEX
  logic [7:0] index;
  logic [7:0] index_0;                  // idx(x(n)), idx(x(n-1)), idx(x(n-2)) in the request cycles
  logic [7:0] index_1;
  logic [7:0] index_2;
  logic       clk_index;

  dpd_mag_index u_index (
    .clk   (clk),
    .s_i   (x_i),
    .s_q   (x_q),
    .index (index)
  );

  dpd_clock_gate u_gate_index (
    .clk         (clk),
    .enable      (phase_2),
    .test_enable (test_mode),
    .gclk        (clk_index)
  );

  always_ff @(posedge clk_index) begin
    index_0 <= index;
    index_1 <= index_0;
    index_2 <= index_1;
  end

  // READ ENABLE AND ROLE OF EACH SAMPLE
  // pd_active is sampled once, in the tap 0 request cycle, and holds for the whole sample.
  logic pd_read;
  logic read_active;
  logic gain_active;
  logic gain_role;

  assign pd_read = phase_0 ? pd_active : read_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      gain_active <= 1'b0;
      gain_role <= 1'b0;
    end else begin
      if (phase_0) begin
        read_active <= pd_active;
      end
      if (phase_2) begin
        gain_active <= read_active;
        gain_role <= table_role;
      end
    end
  end

  // SWAP AND INIT
  logic       init_write;
  logic [7:0] init_addr;

  dpd_table_swap u_swap (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_phase (sample_phase),
    .swap_req     (swap_req),
    .swap_ack     (swap_ack),
    .table_role   (table_role)
  );

  dpd_table_init u_init (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_req   (init_req),
    .init_ack   (init_ack),
    .init_write (init_write),
    .init_addr  (init_addr)
  );

  // RING ACCESS
  logic [TABLES-1:0] ring_req;
  logic              ring_we;
  logic [7:0]        ring_addr;
  logic [31:0]       ring_wdata;
  logic [TABLES-1:0] ring_grant;

  dpd_table_ring u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .table_role     (table_role),
    .ring_tbl_req   (ring_tbl_req),
    .ring_tbl_we    (ring_tbl_we),
    .ring_tbl_addr  (ring_tbl_addr),
    .ring_tbl_wdata (ring_tbl_wdata),
    .ring_tbl_ack   (ring_tbl_ack),
    .ring_tbl_rdata (ring_tbl_rdata),
    .ring_req       (ring_req),
    .ring_we        (ring_we),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_grant     (ring_grant),
    .table_rdata    (tbl_adp_rdata)
  );

  // TABLE PORTS
  logic [7:0] pd_addr [TAPS];

  assign pd_addr[0] = index_0;
  assign pd_addr[1] = index_1;
  assign pd_addr[2] = index_2;

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    dpd_table_port #(
      .TAP  (t / 2),
      .COPY (1'(t % 2))
    ) u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .sample_phase (sample_phase),
      .table_role   (table_role),
      .pd_read      (pd_read),
      .pd_addr      (pd_addr[t / 2]),
      .adp_req      (adp_tbl_req[t]),
      .adp_we       (adp_tbl_we[t]),
      .adp_addr     (adp_tbl_addr[TABLE_AW*t +: TABLE_AW]),
      .adp_wdata    (adp_tbl_wdata[32*t +: 32]),
      .ring_req     (ring_req[t]),
      .ring_we      (ring_we),
      .ring_addr    (ring_addr),
      .ring_wdata   (ring_wdata),
      .ring_grant   (ring_grant[t]),
      .init_write   (init_write),
      .init_addr    (init_addr),
      .rdata        (tbl_adp_rdata[32*t +: 32])
    );
  end

  // GAIN SELECT
  // Read data of taps 0, 1 and 2 arrives in phases 3, 0 and 1. In bypass tap 0 gets unity
  // and the others zero, so the same datapath passes x through exactly.
  logic [31:0] table_data [TABLES];
  logic [31:0] table_word;
  logic [31:0] gain_word;
  logic [15:0] gain_i;
  logic [15:0] gain_q;

  for (genvar t = 0; t < TABLES; t++) begin : g_table_data
    assign table_data[t] = tbl_adp_rdata[32*t +: 32];
  end

  always_comb begin
    case (sample_phase)
      2'd0: table_word = table_data[{2'd1, gain_role}];
      2'd1: table_word = table_data[{2'd2, gain_role}];
      default: table_word = table_data[{2'd0, gain_role}];
    endcase
    if (gain_active) begin
      gain_word = table_word;
    end else if (phase_3) begin
      gain_word = {GAIN_UNITY, 16'h0000};
    end else begin
      gain_word = 32'h0000_0000;
    end
  end

  always_ff @(posedge clk) begin
    gain_i <= gain_word[31:16];
    gain_q <= gain_word[15:0];
  end

  // SAMPLE OPERAND
  // x(n), x(n-1) and x(n-2) go in beside their gains. A sample from before the reset reads zero,
  // since the history itself has no reset.
  logic [31:0] sample_word;
  logic        sample_live;
  logic [15:0] operand_i;
  logic [15:0] operand_q;

  always_comb begin
    case (sample_phase)
      2'd0: begin
        sample_word = history[3];
        sample_live = sample_count >= 3'd4;
      end
      2'd1: begin
        sample_word = history[5];
        sample_live = sample_count == 3'd6;
      end
      default: begin
        sample_word = history[2];
        sample_live = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (sample_live) begin
      operand_i <= sample_word[31:16];
      operand_q <= sample_word[15:0];
    end else begin
      operand_i <= 16'd0;
      operand_q <= 16'd0;
    end
  end

  // COMPLEX MAC
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  dpd_cmul u_cmul (
    .clk (clk),
    .a_i (operand_i),
    .a_q (operand_q),
    .b_i (gain_i),
    .b_q (gain_q),
    .p_i (product_i),
    .p_q (product_q)
  );

  // The tap 0 product arrives in phase 3 and starts the sum with the rounding constant.
  always_ff @(posedge clk) begin
    if (phase_3) begin
      sum_i <= 34'(product_i) + 34'sd8192;
      sum_q <= 34'(product_q) + 34'sd8192;
    end else begin
      sum_i <= sum_i + 34'(product_i);
      sum_q <= sum_q + 34'(product_q);
    end
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] saturate(input logic signed [33:0] sum);
    if (sum[33:29] != {5{sum[33]}}) begin
      saturate = sum[33] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate = sum[29:14];
    end
  endfunction

  logic clk_output;

  dpd_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (phase_2),
    .test_enable (test_mode),
    .gclk        (clk_output)
  );

  always_ff @(posedge clk_output) begin
    z_i <= saturate(sum_i);
    z_q <= saturate(sum_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= phase_2 && sample_count >= 3'd5;
    end
  end

endmodule
