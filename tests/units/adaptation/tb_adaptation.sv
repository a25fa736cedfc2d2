// Adaptation engine against the model's results, with behavioural tables and captures.
module tb_adaptation;
  import dpd_tx_pkg::*;

  parameter int LANES = ADAPT_LANES;

  localparam int CASE_LIMIT = 64;
  localparam int FREEZES = 6;
  localparam int PASS_BUDGET = 6500 / LANES;
  localparam int REFRESH_BUDGET = 1024;

  // CLOCK
  // The gate opens and closes while the free clock is low, as the regional gates do.
  logic clk_free = 1'b0;
  logic gate_open = 1'b1;
  logic clk;

  always #1 clk_free = ~clk_free;
  assign clk = clk_free & gate_open;

  // DEVICE
  logic                       rst_n = 1'b0;
  logic [1:0]                 sample_phase;
  logic                       table_role = 1'b0;
  logic [3:0]                 mu_shift = 4'd4;
  logic                       refresh_req = 1'b0;
  logic                       refresh_ack;
  logic                       pass_req = 1'b0;
  logic                       pass_ack;
  logic [1:0]                 pass_lag;
  logic [31:0]                pass_error;
  logic [TABLES-1:0]          adp_tbl_req;
  logic [TABLES-1:0]          adp_tbl_we;
  logic [TABLES*TABLE_AW-1:0] adp_tbl_addr;
  logic [TABLES*32-1:0]       adp_tbl_wdata;
  logic [TABLES*32-1:0]       tbl_adp_rdata;
  logic                       adp_ref_req;
  logic [CAP_AW-1:0]          adp_ref_addr;
  logic [63:0]                ref_adp_rdata;
  logic                       adp_fb_req;
  logic [CAP_AW-1:0]          adp_fb_addr;
  logic [63:0]                fb_adp_rdata;

  dpd_adaptation #(.LANES(LANES)) u_adaptation (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .sample_phase  (sample_phase),
    .table_role    (table_role),
    .mu_shift      (mu_shift),
    .refresh_req   (refresh_req),
    .refresh_ack   (refresh_ack),
    .pass_req      (pass_req),
    .pass_ack      (pass_ack),
    .pass_lag      (pass_lag),
    .pass_error    (pass_error),
    .adp_tbl_req   (adp_tbl_req),
    .adp_tbl_we    (adp_tbl_we),
    .adp_tbl_addr  (adp_tbl_addr),
    .adp_tbl_wdata (adp_tbl_wdata),
    .tbl_adp_rdata (tbl_adp_rdata),
    .adp_ref_req   (adp_ref_req),
    .adp_ref_addr  (adp_ref_addr),
    .ref_adp_rdata (ref_adp_rdata),
    .adp_fb_req    (adp_fb_req),
    .adp_fb_addr   (adp_fb_addr),
    .fb_adp_rdata  (fb_adp_rdata)
  );

  // SAMPLE PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_phase <= '0;
    end else begin
      sample_phase <= sample_phase + 2'd1;
    end
  end

  // GARBAGE
  // Read data outside the cycle of a response changes every cycle, so a late or early sample shows.
  logic [63:0] noise;

  always_ff @(posedge clk) begin
    noise <= {$urandom, $urandom};
  end

  // TABLES
  // Request in cycle c, macro access at the end of c + 1, data in c + 3.
  logic [31:0] table_memory [TABLES][256];
  logic [TABLES-1:0] table_ce;
  logic [TABLES-1:0] table_we;
  logic [7:0]  table_addr [TABLES];
  logic [31:0] table_wdata [TABLES];
  logic [31:0] table_out [TABLES];
  logic [31:0] table_out_q [TABLES];
  logic [TABLES-1:0] table_read_1;
  logic [TABLES-1:0] table_read_2;
  logic [TABLES-1:0] table_read_3;
  int          slot_violations = 0;
  int          active_writes = 0;

  always @(posedge clk) begin
    for (int t = 0; t < TABLES; t++) begin
      table_ce[t] <= rst_n && adp_tbl_req[t];
      table_we[t] <= adp_tbl_we[t];
      table_addr[t] <= adp_tbl_addr[TABLE_AW*t +: TABLE_AW];
      table_wdata[t] <= adp_tbl_wdata[32*t +: 32];
      table_read_1[t] <= rst_n && adp_tbl_req[t] && !adp_tbl_we[t];
      table_read_2[t] <= table_read_1[t];
      table_read_3[t] <= table_read_2[t];
      if (table_ce[t]) begin
        if (table_we[t]) begin
          table_memory[t][table_addr[t]] <= table_wdata[t];
        end else begin
          table_out[t] <= table_memory[t][table_addr[t]];
        end
      end
      table_out_q[t] <= table_out[t];
      if (rst_n && adp_tbl_req[t] && (t % 2) == int'(table_role) && sample_phase == 2'(t / 2)) begin
        slot_violations <= slot_violations + 1;
      end
      if (rst_n && adp_tbl_req[t] && adp_tbl_we[t] && (t % 2) == int'(table_role)) begin
        active_writes <= active_writes + 1;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      tbl_adp_rdata[32*t +: 32] = table_read_3[t] ? table_out_q[t] : noise[31:0] ^ 32'(t);
    end
  end

  // CAPTURES
  logic [63:0] ref_memory [CAP_WORDS];
  logic [63:0] fb_memory [CAP_WORDS];
  logic [2:0]  ref_pending;
  logic [2:0]  fb_pending;
  logic [CAP_AW-1:0] ref_addr_q [2];
  logic [CAP_AW-1:0] fb_addr_q [2];
  logic [63:0] ref_data;
  logic [63:0] fb_data;

  always_ff @(posedge clk) begin
    ref_pending <= {ref_pending[1:0], rst_n && adp_ref_req};
    fb_pending <= {fb_pending[1:0], rst_n && adp_fb_req};
    ref_addr_q[0] <= adp_ref_addr;
    ref_addr_q[1] <= ref_addr_q[0];
    fb_addr_q[0] <= adp_fb_addr;
    fb_addr_q[1] <= fb_addr_q[0];
    ref_data <= ref_memory[ref_addr_q[1]];
    fb_data <= fb_memory[fb_addr_q[1]];
  end

  assign ref_adp_rdata = ref_pending[2] ? ref_data : noise;
  assign fb_adp_rdata = fb_pending[2] ? fb_data : ~noise;

  // FREEZES
  int   operation_cycles = 0;
  logic operation_open = 1'b0;
  int   freeze_at [FREEZES];
  int   freeze_length [FREEZES];
  int   freeze_next = 0;
  int   freeze_left = 0;

  always @(posedge clk) begin
    if (operation_open) begin
      operation_cycles <= operation_cycles + 1;
    end
  end

  always @(negedge clk_free) begin
    if (freeze_left > 0) begin
      freeze_left <= freeze_left - 1;
      gate_open <= (freeze_left == 1);
    end else if (operation_open && freeze_next < FREEZES && freeze_length[freeze_next] > 0
                 && operation_cycles == freeze_at[freeze_next]) begin
      freeze_left <= freeze_length[freeze_next];
      freeze_next <= freeze_next + 1;
      gate_open <= 1'b0;
    end
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL lanes %0d: %s", LANES, what);
    end
  endtask

  // CASES
  logic [63:0] ref_file [CAP_WORDS];
  logic [63:0] fb_file [CAP_WORDS];
  logic [31:0] before_file [TABLES*256];
  logic [31:0] after_file [TABLES*256];

  initial begin
    string directory;
    string name;
    string base;
    int    summary;
    int    fields;
    int    operation;
    int    role;
    int    mu;
    int    lag;
    longint error_energy;
    int    number;
    int    mismatches;
    int    violations_before;
    int    writes_before;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "missing +vectors=<directory>");
    end
    summary = $fopen({directory, "/cases.txt"}, "r");
    if (summary == 0) begin
      $fatal(1, "cannot open %s/cases.txt", directory);
    end

    repeat (4) @(posedge clk_free);
    #0.5 rst_n = 1'b1;

    number = 0;
    while (number < CASE_LIMIT) begin
      fields = $fscanf(summary, "%s %d %d %d %d %d", name, operation, role, mu, lag, error_energy);
      if (fields != 6) begin
        break;
      end
      for (int f = 0; f < FREEZES; f++) begin
        void'($fscanf(summary, "%d %d", freeze_at[f], freeze_length[f]));
      end

      base = $sformatf("%s/case%0d", directory, number);
      $readmemh({base, "_ref.hex"}, ref_file);
      $readmemh({base, "_fb.hex"}, fb_file);
      $readmemh({base, "_before.hex"}, before_file);
      $readmemh({base, "_after.hex"}, after_file);

      // load while idle
      @(negedge clk_free);
      for (int w = 0; w < CAP_WORDS; w++) begin
        ref_memory[w] = ref_file[w];
        fb_memory[w] = fb_file[w];
      end
      for (int t = 0; t < TABLES; t++) begin
        for (int e = 0; e < 256; e++) begin
          table_memory[t][e] = before_file[256*t + e];
        end
      end
      table_role = role[0];
      mu_shift = mu[3:0];
      violations_before = slot_violations;
      writes_before = active_writes;

      // request, wait for the acknowledge, release
      operation_cycles = 0;
      freeze_next = 0;
      operation_open = 1'b1;
      if (operation == 0) begin
        refresh_req = 1'b1;
        wait (refresh_ack === 1'b1);
      end else begin
        pass_req = 1'b1;
        wait (pass_ack === 1'b1);
      end
      operation_open = 1'b0;
      @(negedge clk_free);
      refresh_req = 1'b0;
      pass_req = 1'b0;
      repeat (3) @(posedge clk);
      check(refresh_ack === 1'b0 && pass_ack === 1'b0, {name, ": acknowledge falls after the request"});

      // results
      if (operation == 0) begin
        check(operation_cycles <= REFRESH_BUDGET, $sformatf("%s: refresh took %0d cycles", name, operation_cycles));
        $display("FIGURE refresh_cycles lanes %0d case %s cycles %0d", LANES, name, operation_cycles);
      end else begin
        check(pass_lag == lag[1:0], $sformatf("%s: lag %0d, expected %0d", name, pass_lag, lag));
        check(pass_error == error_energy[31:0],
              $sformatf("%s: pass_error %0d, expected %0d", name, pass_error, error_energy));
        check(operation_cycles <= PASS_BUDGET,
              $sformatf("%s: pass took %0d cycles, budget %0d", name, operation_cycles, PASS_BUDGET));
        $display("FIGURE adapt_cycles lanes %0d case %s lag %0d cycles %0d", LANES, name,
                 $signed(pass_lag), operation_cycles);
      end
      for (int t = 0; t < TABLES; t++) begin
        mismatches = 0;
        for (int e = 0; e < 256; e++) begin
          if (table_memory[t][e] !== after_file[256*t + e]) begin
            if (mismatches < 4) begin
              $display("  %s table %0d entry %0d: %08x, expected %08x", name, t, e, table_memory[t][e],
                       after_file[256*t + e]);
            end
            mismatches++;
          end
        end
        check(mismatches == 0, $sformatf("%s: table %0d has %0d wrong entries", name, t, mismatches));
      end
      check(slot_violations == violations_before, {name, ": active table requested in the predistorter slot"});
      check(active_writes == writes_before, {name, ": active table written"});
      number++;
    end

    check(number > 0, "no cases read");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #40000000;
    $display("FAIL lanes %0d: timeout", LANES);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
