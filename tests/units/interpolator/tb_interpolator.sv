// Replays generated vectors into the interpolator and compares u_data every cycle.
module tb_interpolator;

  localparam int MAX_CASES = 64;
  localparam int SHOW = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        z_valid = 1'b0;
  logic [15:0] z_i = '0;
  logic [15:0] z_q = '0;
  logic [95:0] u_data;

  dpd_interpolator dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .z_valid (z_valid),
    .z_i     (z_i),
    .z_q     (z_q),
    .u_data  (u_data)
  );

  always #1 clk = ~clk;

  string vectors;
  string names [MAX_CASES];
  int    errors [MAX_CASES];
  int    checked [MAX_CASES];
  int    case_count;

  initial begin
    int file;
    int count;
    int reset;
    int valid;
    int check;
    int index;
    int cycle;
    int shown;
    int passed;
    int failed;
    logic [15:0] next_i;
    logic [15:0] next_q;
    logic [95:0] expected;
    string name;
    string line;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "missing +vectors=DIR");
    end

    // CASES
    file = $fopen({vectors, "/cases.txt"}, "r");
    case_count = 0;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%d %s", index, name) == 2) begin
        names[index] = name;
        errors[index] = 0;
        checked[index] = 0;
        case_count++;
      end
    end
    $fclose(file);

    // CYCLES
    // Inputs change and u_data is compared at the falling edge, half a cycle after the
    // registers have loaded.
    file = $fopen({vectors, "/vectors.txt"}, "r");
    cycle = 0;
    shown = 0;
    forever begin
      count = $fscanf(file, "%d %d %h %h %d %h %d\n", reset, valid, next_i, next_q, check, expected, index);
      if (count != 7) begin
        break;
      end
      @(negedge clk);
      rst_n = reset[0];
      z_valid = valid[0];
      z_i = next_i;
      z_q = next_q;
      if (check != 0) begin
        checked[index]++;
        if (u_data !== expected) begin
          errors[index]++;
          if (shown < SHOW) begin
            $display("mismatch cycle %0d case %s: got %h expected %h", cycle, names[index], u_data, expected);
            shown++;
          end
        end
      end
      cycle++;
    end
    $fclose(file);

    // SUMMARY
    passed = 0;
    failed = 0;
    for (int i = 0; i < case_count; i++) begin
      if (errors[i] == 0 && checked[i] > 0) begin
        passed++;
        $display("PASS %s (%0d cycles)", names[i], checked[i]);
      end else begin
        failed++;
        $display("FAIL %s (%0d of %0d cycles)", names[i], errors[i], checked[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
