// Unit testbench of the modulator against vectors from the reference model.
module tb_modulator;
  import dpd_tx_pkg::*;

  logic                       clk;
  logic                       rst_n;
  logic [PHASES*INTERP_W-1:0] u_data;
  logic                       ser_idle;
  logic                       ser_invert;
  logic [7:0]                 ser_data;

  string                      path;
  int                         fd;
  logic [4:0]                 flags;
  logic [PHASES*INTERP_W-1:0] word;
  logic [7:0]                 expected;
  int                         cases;
  int                         errors;
  int                         passed;
  int                         failed;
  int                         cycle;

  dpd_modulator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .u_data     (u_data),
    .ser_idle   (ser_idle),
    .ser_invert (ser_invert),
    .ser_data   (ser_data)
  );

  // CLOCK
  always begin
    clk = 1'b0;
    #5;
    clk = 1'b1;
    #5;
  end

  // VECTORS
  initial begin
    rst_n = 1'b0;
    u_data = '0;
    ser_idle = 1'b0;
    ser_invert = 1'b0;
    cases = 0;
    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    while ($fscanf(fd, "%h %h %h\n", flags, word, expected) == 3) begin
      if (flags[3] && cases > 0) begin
        if (errors == 0) passed++; else failed++;
        $display("case %0d: %0d mismatches", cases - 1, errors);
      end
      if (flags[3]) begin
        cases++;
        errors = 0;
        cycle = 0;
      end

      @(negedge clk);
      rst_n = flags[0];
      ser_idle = flags[1];
      ser_invert = flags[4];
      u_data = word;
      @(posedge clk);
      #1;
      if (flags[2] && ser_data !== expected) begin
        if (errors < 5) begin
          $display("case %0d cycle %0d: ser_data %02x, expected %02x", cases - 1, cycle, ser_data, expected);
        end
        errors++;
      end
      cycle++;
    end

    if (cases > 0) begin
      if (errors == 0) passed++; else failed++;
      $display("case %0d: %0d mismatches", cases - 1, errors);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
