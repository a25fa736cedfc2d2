// Table initialisation: one write to every table a cycle over all 256 entries.
module dpd_table_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_req,
  output logic       init_ack,
  output logic       init_write,
  output logic [7:0] init_addr
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_write <= 1'b0;
      init_addr <= 8'd0;
      init_ack <= 1'b0;
    end else if (init_write) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255) begin
        init_write <= 1'b0;
        init_ack <= 1'b1;
      end
    end else if (init_req && !init_ack) begin
      init_write <= 1'b1;
    end else if (!init_req) begin
      init_ack <= 1'b0;
    end
  end

endmodule
