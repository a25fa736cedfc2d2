// Control and status registers seen from the ring, and the static settings they drive.
module dpd_regfile
  import dpd_tx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    register_write,
  input  logic [2:0]              register_index,
  input  logic [31:0]             write_data,
  output logic [31:0]             read_data,

  input  logic                    init_done,
  input  logic                    table_role,
  input  logic                    update_ready,
  input  logic                    pass_running,
  input  logic                    capture_running,
  input  logic                    gates_open,
  input  logic                    ingress_underrun,
  input  logic                    shadow_busy,
  input  logic [1:0]              last_lag,
  input  logic [31:0]             last_error,
  input  logic [15:0]             pass_count,
  input  logic [15:0]             swap_count,
  input  logic [15:0]             abandon_count,

  output logic                    adapt_enable,
  output logic [LOOP_DELAY_W-1:0] loop_delay_setting,
  output logic                    pd_active,
  output logic [3:0]              mu_shift,
  output logic                    ser_invert
);

  localparam logic [31:0] ID_VALUE = 32'hD7D0_0101;
  localparam logic [3:0] MU_SHIFT_RESET = 4'd4;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_LOOP_DELAY = 3'd3;
  localparam logic [2:0] INDEX_PASS_ERROR = 3'd4;
  localparam logic [2:0] INDEX_COUNTS = 3'd5;

  // CTRL AND LOOP_DELAY
  logic pd_bypass;
  logic [3:0] mu_shift_setting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_bypass <= 1'b0;
      adapt_enable <= 1'b0;
      ser_invert <= 1'b0;
      mu_shift_setting <= MU_SHIFT_RESET;
      loop_delay_setting <= '0;
    end else if (register_write) begin
      if (register_index == INDEX_CTRL) begin
        pd_bypass <= write_data[0];
        adapt_enable <= write_data[1];
        ser_invert <= write_data[2];
        mu_shift_setting <= write_data[7:4];
      end
      if (register_index == INDEX_LOOP_DELAY) begin
        loop_delay_setting <= write_data[LOOP_DELAY_W-1:0];
      end
    end
  end

  // SETTINGS TO THE REGIONS
  // mu_shift follows CTRL only between refreshes and passes, so one pass sees one step size.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_active <= 1'b0;
      mu_shift <= MU_SHIFT_RESET;
    end else begin
      pd_active <= init_done & ~pd_bypass;
      if (!shadow_busy) begin
        mu_shift <= mu_shift_setting;
      end
    end
  end

  // READ
  logic [31:0] status_word;

  always_comb begin
    status_word = '0;
    status_word[0] = init_done;
    status_word[1] = pd_active;
    status_word[2] = table_role;
    status_word[3] = update_ready;
    status_word[4] = pass_running;
    status_word[5] = capture_running;
    status_word[6] = gates_open;
    status_word[7] = ingress_underrun;
    status_word[9:8] = last_lag;
    status_word[31:16] = pass_count;
  end

  always_comb begin
    case (register_index)
      INDEX_ID: read_data = ID_VALUE;
      INDEX_CTRL: read_data = {24'd0, mu_shift_setting, 1'b0, ser_invert, adapt_enable, pd_bypass};
      INDEX_STATUS: read_data = status_word;
      INDEX_LOOP_DELAY: read_data = {16'd0, loop_delay_setting};
      INDEX_PASS_ERROR: read_data = last_error;
      INDEX_COUNTS: read_data = {abandon_count, swap_count};
      default: read_data = '0;
    endcase
  end

endmodule
