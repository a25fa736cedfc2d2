// Capture unit: reference and feedback captures, cancels, resets and both read ports.
module tb_capture;
  import dpd_tx_pkg::*;

  localparam int Z_SAMPLES = 1 << 16;
  localparam int OBS_CYCLES = 1 << 15;

  // CLOCKS
  // Core edges fall on odd and even picoseconds and observation edges on odd ones, so the
  // testbench's drive edges never coincide with the other clock's sampling edge.
  logic clk = 1'b0;
  logic clk_obs = 1'b0;

  always #471 clk = ~clk;
  always #1885 clk_obs = ~clk_obs;

  // DEVICE
  logic                    rst_n = 1'b0;
  logic                    obs_rst_n = 1'b0;
  logic [31:0]             obs_data = '0;
  logic                    obs_valid = 1'b0;
  logic                    z_valid = 1'b0;
  logic [15:0]             z_i = '0;
  logic [15:0]             z_q = '0;
  logic                    cap_req = 1'b0;
  logic                    cap_ack;
  logic                    fb_req = 1'b0;
  logic [LOOP_DELAY_W-1:0] loop_delay = '0;
  logic                    fb_ack;
  logic                    fb_idle;
  logic                    adp_ref_req = 1'b0;
  logic [CAP_AW-1:0]       adp_ref_addr = '0;
  logic [63:0]             ref_adp_rdata;
  logic                    adp_fb_req = 1'b0;
  logic [CAP_AW-1:0]       adp_fb_addr = '0;
  logic [63:0]             fb_adp_rdata;
  logic                    ring_cap_req = 1'b0;
  logic                    ring_cap_sel = 1'b0;
  logic [9:0]              ring_cap_addr = '0;
  logic                    ring_cap_ack;
  logic [31:0]             ring_cap_rdata;

  dpd_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .clk_obs        (clk_obs),
    .obs_rst_n      (obs_rst_n),
    .obs_data       (obs_data),
    .obs_valid      (obs_valid),
    .z_valid        (z_valid),
    .z_i            (z_i),
    .z_q            (z_q),
    .cap_req        (cap_req),
    .cap_ack        (cap_ack),
    .fb_req         (fb_req),
    .loop_delay     (loop_delay),
    .fb_ack         (fb_ack),
    .fb_idle        (fb_idle),
    .adp_ref_req    (adp_ref_req),
    .adp_ref_addr   (adp_ref_addr),
    .ref_adp_rdata  (ref_adp_rdata),
    .adp_fb_req     (adp_fb_req),
    .adp_fb_addr    (adp_fb_addr),
    .fb_adp_rdata   (fb_adp_rdata),
    .ring_cap_req   (ring_cap_req),
    .ring_cap_sel   (ring_cap_sel),
    .ring_cap_addr  (ring_cap_addr),
    .ring_cap_ack   (ring_cap_ack),
    .ring_cap_rdata (ring_cap_rdata)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // VECTORS
  logic [31:0]     z_stream [Z_SAMPLES];
  logic [32:0]     obs_stream [OBS_CYCLES];
  logic [15:0]     delays [3];

  // CORE SIDE STIMULUS
  // Edge counts: a value driven after edge n is sampled at edge n + 1.
  int          edge_core = 0;
  int          z_next = 0;
  int          z_edge [Z_SAMPLES];
  logic [1:0]  phase = '0;

  always @(posedge clk) edge_core <= edge_core + 1;

  always @(negedge clk) begin
    phase <= phase + 2'd1;
    z_valid <= phase == 2'd0;
    if (phase == 2'd0) begin
      {z_i, z_q} <= z_stream[z_next];
      z_edge[z_next] = edge_core + 1;
      z_next <= z_next + 1;
    end
  end

  // OBSERVATION STIMULUS
  int          edge_obs = 0;
  int          obs_next = 0;
  logic        obs_valid_at [OBS_CYCLES];
  logic [31:0] obs_data_at [OBS_CYCLES];
  time         obs_time [OBS_CYCLES];

  always @(posedge clk_obs) begin
    obs_valid_at[edge_obs] = obs_valid;
    obs_data_at[edge_obs] = obs_data;
    obs_time[edge_obs] = $time;
    edge_obs <= edge_obs + 1;
  end

  always @(negedge clk_obs) begin
    {obs_valid, obs_data} <= obs_stream[obs_next];
    obs_next <= obs_next + 1;
  end

  // EXPECTED BUFFERS
  logic [31:0] ref_expected [CAP_SAMPLES];
  logic [31:0] fb_expected [CAP_SAMPLES];

  // The reference takes the first 1024 z samples sampled after the edge that first sees cap_req.
  task automatic expect_reference(input int request_edge);
    int k = 0;
    while (z_edge[k] <= request_edge) k++;
    for (int n = 0; n < CAP_SAMPLES; n++) ref_expected[n] = z_stream[k + n];
  endtask

  // The feedback counts from the sample registered on the third clk_obs edge that sees fb_req high.
  task automatic expect_feedback(input time request_time, input int delay);
    int e = 0;
    int skipped = 0;
    int n = 0;
    while (obs_time[e] < request_time) e++;
    e += 2;
    while (n < CAP_SAMPLES) begin
      if (obs_valid_at[e]) begin
        if (skipped < delay) begin
          skipped++;
        end else begin
          fb_expected[n] = obs_data_at[e];
          n++;
        end
      end
      e++;
    end
  endtask

  // ADAPTATION READ MONITOR
  typedef struct {
    int          due;
    logic        feedback;
    logic [8:0]  word;
  } read_t;

  read_t pending_reads [$];

  always @(posedge clk) begin
    while (pending_reads.size() != 0 && pending_reads[0].due == edge_core) begin
      read_t read;
      logic [63:0] want;
      logic [63:0] got;
      read = pending_reads.pop_front();
      if (read.feedback) begin
        want = {fb_expected[2 * read.word + 1], fb_expected[2 * read.word]};
        got = fb_adp_rdata;
      end else begin
        want = {ref_expected[2 * read.word + 1], ref_expected[2 * read.word]};
        got = ref_adp_rdata;
      end
      check(got == want, $sformatf("%s word %0d read %h expected %h", read.feedback ? "feedback" : "reference", read.word, got, want));
    end
    if (adp_ref_req) pending_reads.push_back('{edge_core + CAP_READ_LATENCY, 1'b0, adp_ref_addr});
    if (adp_fb_req) pending_reads.push_back('{edge_core + CAP_READ_LATENCY, 1'b1, adp_fb_addr});
  end

  // Reads every word of one buffer, with a random idle cycle now and then.
  task automatic read_buffer(input logic feedback);
    for (int w = 0; w < CAP_WORDS; w++) begin
      @(negedge clk);
      if ($urandom_range(7) == 0) begin
        adp_ref_req = 1'b0;
        adp_fb_req = 1'b0;
        @(negedge clk);
      end
      adp_ref_req = !feedback;
      adp_fb_req = feedback;
      adp_ref_addr = 9'(w);
      adp_fb_addr = 9'(w);
    end
    @(negedge clk);
    adp_ref_req = 1'b0;
    adp_fb_req = 1'b0;
    repeat (CAP_READ_LATENCY + 1) @(negedge clk);
  endtask

  // RING READ
  task automatic ring_read(input logic feedback, input int sample, input logic [31:0] want);
    @(negedge clk);
    ring_cap_sel = feedback;
    ring_cap_addr = 10'(sample);
    ring_cap_req = 1'b1;
    while (!ring_cap_ack) @(negedge clk);
    check(ring_cap_rdata == want, $sformatf("ring %s sample %0d read %h expected %h", feedback ? "feedback" : "reference", sample, ring_cap_rdata, want));
    ring_cap_req = 1'b0;
    while (ring_cap_ack) @(negedge clk);
  endtask

  // CAPTURES
  task automatic reference_capture(input int abandon_after, input int hold_after = 0);
    int request_edge;
    int edges = 0;
    @(negedge clk);
    cap_req = 1'b1;
    request_edge = edge_core + 1;
    while (!cap_ack && edges != abandon_after) begin
      @(negedge clk);
      edges++;
    end
    if (abandon_after < 0) begin
      int last_edge = z_edge[0];
      expect_reference(request_edge);
      for (int k = 0; z_edge[k] <= request_edge || z_stream[k] != ref_expected[CAP_SAMPLES - 1]; k++) last_edge = z_edge[k + 1];
      check(edge_core == last_edge, $sformatf("cap_ack rose at edge %0d, last sample at %0d", edge_core, last_edge));
      if (hold_after > 0) begin
        bit held = 1'b1;
        repeat (hold_after) begin
          @(negedge clk);
          held &= cap_ack;
        end
        check(held, $sformatf("cap_ack fell while cap_req stayed high for %0d edges", hold_after));
      end
    end else begin
      check(!cap_ack, "reference capture acknowledged before it was abandoned");
    end
    cap_req = 1'b0;
    @(negedge clk);
    check(!cap_ack, "cap_ack held after cap_req fell");
  endtask

  task automatic feedback_capture(input int delay, input int cancel_after);
    time request_time;
    int edges = 0;
    @(negedge clk);
    loop_delay = 16'(delay);
    @(negedge clk);
    check(fb_idle, "feedback side not idle before a request");
    fb_req = 1'b1;
    request_time = $time;
    while (!fb_ack && edges != cancel_after) begin
      @(negedge clk);
      edges++;
    end
    if (cancel_after < 0) begin
      expect_feedback(request_time, delay);
    end else begin
      check(!fb_ack, "feedback capture acknowledged before it was cancelled");
    end
    fb_req = 1'b0;
    repeat (16) @(negedge clk);
    check(!fb_ack && fb_idle, "feedback side did not return to idle");
  endtask

  // NO WRITE WHILE STALE
  logic watch_writes = 1'b0;
  int   stale_writes = 0;

  always @(posedge clk_obs) begin
    if (watch_writes && u_capture.fb_write_enable) stale_writes++;
  end

  // SEQUENCE
  initial begin
    string dir;
    time request_time;
    if (!$value$plusargs("vectors=%s", dir)) dir = ".";
    $readmemh({dir, "/z.hex"}, z_stream);
    $readmemh({dir, "/obs.hex"}, obs_stream);
    $readmemh({dir, "/delays.hex"}, delays);

    repeat (4) @(negedge clk_obs);
    obs_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // PLAIN CAPTURES AND READS
    reference_capture(-1);
    read_buffer(1'b0);
    feedback_capture(delays[0], -1);
    read_buffer(1'b1);
    for (int n = 0; n < 24; n++) begin
      int sample = $urandom_range(CAP_SAMPLES - 1);
      if (n % 2 == 0) ring_read(1'b0, sample, ref_expected[sample]);
      else ring_read(1'b1, sample, fb_expected[sample]);
    end

    // RING READ BEHIND THE ADAPTATION
    // The ring waits while the adaptation reads the buffer in every cycle.
    fork
      begin
        for (int w = 0; w < 200; w++) begin
          @(negedge clk);
          adp_fb_req = 1'b1;
          adp_fb_addr = 9'(w);
        end
        @(negedge clk);
        adp_fb_req = 1'b0;
      end
      begin
        int start_edge;
        @(negedge clk);
        @(negedge clk);
        start_edge = edge_core;
        ring_read(1'b1, 1001, fb_expected[1001]);
        check(edge_core >= start_edge + 200 + CAP_READ_LATENCY, $sformatf("ring read served %0d edges into the burst", edge_core - start_edge));
      end
    join
    repeat (8) @(negedge clk);

    // RING READ DURING A REFERENCE CAPTURE
    // The last word is written last, so it still holds the previous capture.
    fork
      reference_capture(1500);
      for (int n = 0; n < 8; n++) ring_read(1'b0, CAP_SAMPLES - 1 - n % 2, ref_expected[CAP_SAMPLES - 1 - n % 2]);
    join

    // CANCEL AND REPEAT
    reference_capture(-1);
    read_buffer(1'b0);
    feedback_capture(delays[1], 1200);
    feedback_capture(delays[1], 4800);
    feedback_capture(delays[2], -1);
    read_buffer(1'b1);

    // OBSERVATION RESET IN A CAPTURE
    // The request stays high through the reset and is stale after it: no write, no acknowledge.
    @(negedge clk);
    loop_delay = '0;
    fb_req = 1'b1;
    repeat (1200) @(negedge clk);
    @(negedge clk_obs);
    obs_rst_n = 1'b0;
    repeat (3) @(negedge clk_obs);
    obs_rst_n = 1'b1;
    @(negedge clk_obs);
    watch_writes = 1'b1;
    repeat (8000) @(negedge clk);
    watch_writes = 1'b0;
    check(stale_writes == 0, $sformatf("%0d writes after the reset on a stale request", stale_writes));
    check(!fb_ack && !fb_idle, "stale request acknowledged or idle");
    fb_req = 1'b0;
    repeat (16) @(negedge clk);
    check(fb_idle, "feedback side not idle after the stale request fell");
    feedback_capture(delays[0], -1);
    read_buffer(1'b1);

    // OBSERVATION RESET WITH THE ACKNOWLEDGE HIGH
    @(negedge clk);
    fb_req = 1'b1;
    while (!fb_ack) @(negedge clk);
    @(negedge clk_obs);
    obs_rst_n = 1'b0;
    @(negedge clk_obs);
    @(negedge clk_obs);
    check(!fb_ack && !fb_idle, "acknowledge or idle high in an obs reset");
    obs_rst_n = 1'b1;
    repeat (400) @(negedge clk);
    check(!fb_ack && !fb_idle, "request taken again after an obs reset");
    fb_req = 1'b0;
    repeat (16) @(negedge clk);
    check(fb_idle, "feedback side not idle after the request fell");

    // REQUEST JUST AFTER AN OBSERVATION RESET
    // Raised after the first clk_obs edge that follows the reset, the request is taken.
    @(negedge clk_obs);
    obs_rst_n = 1'b0;
    repeat (2) @(negedge clk_obs);
    obs_rst_n = 1'b1;
    @(posedge clk_obs);
    @(negedge clk);
    loop_delay = '0;
    fb_req = 1'b1;
    request_time = $time;
    while (!fb_ack) @(negedge clk);
    expect_feedback(request_time, 0);
    fb_req = 1'b0;
    repeat (16) @(negedge clk);
    read_buffer(1'b1);

    // REQUEST HELD AFTER THE ACKNOWLEDGE
    // The controller holds cap_req until the feedback is complete too. The writer stops after
    // sample 1023, so two more captures' worth of samples leave the buffer as it was.
    reference_capture(-1, 8 * CAP_SAMPLES);
    read_buffer(1'b0);

    // CORE RESET IN A REFERENCE CAPTURE
    // A request and a read in the first cycle after reset are both served.
    @(negedge clk);
    cap_req = 1'b1;
    repeat (2000) @(negedge clk);
    rst_n = 1'b0;
    cap_req = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    adp_fb_req = 1'b1;
    adp_fb_addr = 9'd17;
    @(negedge clk);
    adp_fb_req = 1'b0;
    reference_capture(-1);
    read_buffer(1'b0);

    check(pending_reads.size() == 0, "reads left without data");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
