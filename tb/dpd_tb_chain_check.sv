`timescale 1ns/1ps

module dpd_tb_chain_check (
  input  logic       clk_core,
  input  logic [7:0] ser_data,
  input  logic       bb_ready
);

  localparam int MAX_CYCLES = 65536;

  // EXPECTED PORTS
  // One word a model cycle: bit 9 the gate enables, bit 8 bb_ready, bits 7:0 ser_data.
  logic [11:0] expected [MAX_CYCLES];
  int          length;
  bit          loaded;

  // COMPARISON STATE
  longint      cycle;
  longint      origin;                        // edge that ends model cycle 0
  longint      stop_cycle;                    // model cycle after which nothing is compared
  bit          active;
  int          compared;
  int          ser_mismatches;
  int          ready_mismatches;
  int          data_cycles;                   // compared cycles with a byte other than the idle word
  longint      first_mismatch;

  initial begin
    cycle = 0;
    active = 1'b0;
    loaded = 1'b0;
    length = 0;
    compared = 0;
    ser_mismatches = 0;
    ready_mismatches = 0;
    data_cycles = 0;
    first_mismatch = -1;
    stop_cycle = MAX_CYCLES;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic load(input logic [63:0] words [$]);
    length = (words.size() < MAX_CYCLES) ? words.size() : MAX_CYCLES;
    for (int k = 0; k < length; k++) begin
      expected[k] = words[k][11:0];
    end
    loaded = length > 0;
  endtask

  task automatic start(input longint first_edge);
    origin = first_edge;
    compared = 0;
    ser_mismatches = 0;
    ready_mismatches = 0;
    data_cycles = 0;
    first_mismatch = -1;
    active = loaded;
  endtask

  // Outputs in model cycle c are compared at its falling edge, when cycle has counted edge origin + c - 1.
  always @(negedge clk_core) begin
    longint model_cycle;
    model_cycle = cycle - origin;
    if (active && model_cycle >= 0 && model_cycle < length && model_cycle <= stop_cycle) begin
      logic [11:0] word;
      word = expected[model_cycle];
      compared++;
      if (ser_data !== word[7:0]) begin
        if (ser_mismatches < 8) begin
          $display("BENCH FAIL ser_data 0x%02h, model 0x%02h, at model cycle %0d", ser_data, word[7:0], model_cycle);
        end
        ser_mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = model_cycle;
        end
      end
      if (bb_ready !== word[8]) begin
        if (ready_mismatches < 8) begin
          $display("BENCH FAIL bb_ready %b, model %b, at model cycle %0d", bb_ready, word[8], model_cycle);
        end
        ready_mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = model_cycle;
        end
      end
      if (word[7:0] != 8'h55) begin
        data_cycles++;
      end
    end
  end

  // Gate enables of the model in a model cycle, open beyond the vectors.
  function automatic bit gates_open(input longint model_cycle);
    if (!loaded || model_cycle < 0 || model_cycle >= length) begin
      return 1'b1;
    end
    return expected[model_cycle][9];
  endfunction

  function automatic int failures();
    return ser_mismatches + ready_mismatches;
  endfunction

endmodule
