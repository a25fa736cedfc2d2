// Enable of the controller's clock leg, set by the core reset.
module dpd_leg_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // A plain flop held at 1 could power up at 0 behind its own closed gate and never recover.
  // The asynchronous set reopens the leg on every core reset, and keep stops synthesis from
  // turning the flop into a constant that the timer would not pass a clock edge through.
  (* keep *) logic enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= 1'b1;
    end
  end

  assign enable = enable_q;

endmodule
