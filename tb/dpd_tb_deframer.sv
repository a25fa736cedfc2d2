`timescale 1ns/1ps

module dpd_tb_deframer (
  input  logic        clk_core,
  input  logic        bb_ready,
  output logic [15:0] bb_i,
  output logic [15:0] bb_q,
  output logic        bb_valid,
  output logic        bb_slot,
  output logic        bb_slot_tx
);

  // SAMPLE SOURCE
  logic [31:0] samples [$];                   // {I, Q} in order of delivery
  logic [31:0] original [$];                  // the list as loaded
  int          next_sample;
  bit          supply;                        // offer a sample whenever one is left
  bit          repeat_samples;                // start the list again once it is used up
  bit          paced;                         // at most one sample in four cycles, like the fronthaul
  int          gap_permille;                  // chance of holding valid low in a cycle

  // SCHEDULE
  // Events carry the rising edge that samples them, counted like cycle below.
  longint      strobe_edges [$];
  bit          strobe_types [$];
  longint      supply_edges [$];
  bit          supply_values [$];

  // ACCEPTANCE RECORD
  longint      cycle;                         // rising edges of clk_core since time 0
  int          accepted;
  longint      first_accept_cycle;
  longint      last_accept_cycle;
  int          accepted_since_strobe;
  int          accepted_in_slot [$];          // for each strobe, samples accepted up to the next one
  longint      strobe_cycles [$];
  bit          strobe_history [$];
  logic [31:0] accepted_samples [$];          // taken by the transmit tracker
  longint      accept_cycles [$];

  initial begin
    bb_i = '0;
    bb_q = '0;
    bb_valid = 1'b0;
    bb_slot = 1'b0;
    bb_slot_tx = 1'b0;
    next_sample = 0;
    supply = 1'b0;
    repeat_samples = 1'b0;
    paced = 1'b1;
    gap_permille = 0;
    cycle = 0;
    accepted = 0;
    accepted_since_strobe = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
  end

  // ACCEPT AT THE RISING EDGE
  always @(posedge clk_core) begin
    if (bb_valid === 1'b1 && bb_ready === 1'b1) begin
      accepted_samples.push_back({bb_i, bb_q});
      accept_cycles.push_back(cycle);
      accepted++;
      accepted_since_strobe++;
      next_sample++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      last_accept_cycle = cycle;
    end
    cycle <= cycle + 1;
  end

  // DRIVE AT THE FALLING EDGE
  // Inputs change half a period before the rising edge that samples them.
  always @(negedge clk_core) begin
    bit offer;

    while (supply_edges.size() > 0 && supply_edges[0] <= cycle) begin
      supply = supply_values[0];
      void'(supply_edges.pop_front());
      void'(supply_values.pop_front());
    end

    if (repeat_samples && next_sample >= samples.size()) begin
      rotate_samples();
      next_sample = 0;
    end
    offer = supply && (next_sample < samples.size());
    if (paced && last_accept_cycle >= 0 && cycle - last_accept_cycle < 4) begin
      offer = 1'b0;
    end
    if (offer && gap_permille > 0 && ($urandom_range(999) < gap_permille)) begin
      offer = 1'b0;
    end
    bb_valid <= offer;
    if (next_sample < samples.size()) begin
      bb_i <= samples[next_sample][31:16];
      bb_q <= samples[next_sample][15:0];
    end else begin
      bb_i <= '0;
      bb_q <= '0;
    end

    if (strobe_edges.size() > 0 && strobe_edges[0] <= cycle) begin
      bb_slot <= 1'b1;
      bb_slot_tx <= strobe_types[0];
      if (strobe_cycles.size() > 0) begin
        accepted_in_slot.push_back(accepted_since_strobe);
      end
      accepted_since_strobe = 0;
      strobe_cycles.push_back(cycle);
      strobe_history.push_back(strobe_types[0]);
      void'(strobe_edges.pop_front());
      void'(strobe_types.pop_front());
    end else begin
      bb_slot <= 1'b0;
      bb_slot_tx <= 1'b0;
    end
  end

  // Turns every sample by a quarter turn, so a repeated list never matches its earlier pass.
  function automatic void rotate_samples();
    foreach (samples[k]) begin
      logic signed [15:0] i;
      logic signed [15:0] q;
      i = samples[k][31:16];
      q = samples[k][15:0];
      samples[k] = {(q == -16'sd32768) ? 16'sd32767 : -q, i};
    end
  endfunction

  // SCHEDULING
  task automatic strobe_at(input longint edge_index, input bit tx);
    strobe_edges.push_back(edge_index);
    strobe_types.push_back(tx);
  endtask

  task automatic supply_at(input longint edge_index, input bit value);
    supply_edges.push_back(edge_index);
    supply_values.push_back(value);
  endtask

  // Strobe in the next cycle and return once it has been sampled.
  task automatic strobe(input bit tx);
    @(negedge clk_core);
    strobe_at(cycle + 1, tx);
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic load(input logic [31:0] words [$]);
    samples = words;
    original = words;
    next_sample = 0;
  endtask

  // Back to the start of the list with no offer and nothing scheduled, as after a core reset.
  function automatic void restart();
    samples = original;
    next_sample = 0;
    supply = 1'b0;
    strobe_edges.delete();
    strobe_types.delete();
    supply_edges.delete();
    supply_values.delete();
    last_accept_cycle = -1;
  endfunction

  task automatic clear_record();
    accepted_in_slot.delete();
    strobe_cycles.delete();
    strobe_history.delete();
    accepted_since_strobe = 0;
  endtask

endmodule
