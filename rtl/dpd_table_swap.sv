// Table role register, toggled by the swap handshake at a sample boundary.
module dpd_table_swap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] sample_phase,
  input  logic       swap_req,
  output logic       swap_ack,
  output logic       table_role
);

  // The role changes after a phase 3 cycle, so the three taps of a sample read one role.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_role <= 1'b0;
      swap_ack <= 1'b0;
    end else if (swap_req && !swap_ack && sample_phase == 2'd3) begin
      table_role <= !table_role;
      swap_ack <= 1'b1;
    end else if (!swap_req) begin
      swap_ack <= 1'b0;
    end
  end

endmodule
