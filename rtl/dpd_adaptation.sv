// Adaptation engine: lag search, table refresh and the gradient pass over the captures.
module dpd_adaptation
  import dpd_tx_pkg::*;
#(
  parameter int LANES = ADAPT_LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [1:0]                 sample_phase,
  input  logic                       table_role,
  input  logic [3:0]                 mu_shift,

  input  logic                       refresh_req,
  output logic                       refresh_ack,
  input  logic                       pass_req,
  output logic                       pass_ack,
  output logic [1:0]                 pass_lag,
  output logic [31:0]                pass_error,

  output logic [TABLES-1:0]          adp_tbl_req,
  output logic [TABLES-1:0]          adp_tbl_we,
  output logic [TABLES*TABLE_AW-1:0] adp_tbl_addr,
  output logic [TABLES*32-1:0]       adp_tbl_wdata,
  input  logic [TABLES*32-1:0]       tbl_adp_rdata,

  output logic                       adp_ref_req,
  output logic [CAP_AW-1:0]          adp_ref_addr,
  input  logic [63:0]                ref_adp_rdata,
  output logic                       adp_fb_req,
  output logic [CAP_AW-1:0]          adp_fb_addr,
  input  logic [63:0]                fb_adp_rdata
);

  // PASS SCHEDULE
  // Sample window j starts with the feedback read of y(j) and lasts WINDOW cycles. Every
  // step of window j happens at a fixed offset from its start. Operation k of a window
  // (k = 0..2 forward product of tap k, k = 3..5 gradient of tap k-3) runs on lane
  // k % LANES in window cycle k / LANES, and the gradients of window j run in window j + BACK.
  localparam int WINDOW = 6 / LANES;
  localparam int PRODUCT = 1 + CMUL_LATENCY;    // operands selected to product out
  localparam int OFFSET_Y = CAP_READ_LATENCY;   // feedback data, y(j) registered at its end
  localparam int OFFSET_INDEX = OFFSET_Y + 1 + INDEX_LATENCY;
  localparam int OFFSET_EARLY = OFFSET_INDEX + 1 + TABLE_READ_LATENCY;
  localparam int OFFSET_GAIN = OFFSET_EARLY + 1;
  localparam int OFFSET_FORWARD = OFFSET_GAIN + 1;
  localparam int OFFSET_SUM = OFFSET_FORWARD + 2 / LANES + PRODUCT;
  localparam int OFFSET_ESTIMATE = OFFSET_SUM + 1;
  localparam int BACK = (OFFSET_ESTIMATE + 2 - OFFSET_FORWARD - 3 / LANES + WINDOW - 1) / WINDOW;
  localparam int OFFSET_ERROR = OFFSET_FORWARD + BACK * WINDOW + 3 / LANES - 1;
  localparam int OFFSET_VALID = OFFSET_ERROR - CAP_READ_LATENCY - 2;

  // Gradient steps of tap m, from its gradient operation: shadow read request, product,
  // read data with the shifted delta, new entry, write request.
  localparam int STEP_READ = PRODUCT + 1 - TABLE_READ_LATENCY;
  localparam int STEP_ROUND = PRODUCT;
  localparam int STEP_SHIFT = PRODUCT + 1;
  localparam int STEP_UPDATE = PRODUCT + 2;
  localparam int STEP_WRITE = PRODUCT + 3;
  localparam int FORWARD = (STEP_WRITE - STEP_READ) / WINDOW;
  localparam int OFFSET_DONE = gradient(2) + STEP_WRITE;

  function automatic int forward_cycle(input int m);
    return m / LANES;
  endfunction

  function automatic int gradient(input int m);
    return OFFSET_FORWARD + BACK * WINDOW + (3 + m) / LANES;
  endfunction

  function automatic int phase_of(input int offset);
    return offset % WINDOW;
  endfunction

  // Registers shifted once a window at offset o hold, at offset c of window j, the entry
  // of window j + (c - o - 1) / WINDOW - k in position k.
  function automatic int position(input int load, input int at, input int back);
    return (at - load - 1) / WINDOW + back;
  endfunction

  localparam int Y_DEPTH = position(OFFSET_Y, gradient(2), 2) + 1;
  localparam int INDEX_DEPTH = position(OFFSET_INDEX, gradient(2) + STEP_UPDATE, 2) + FORWARD + 1;
  localparam int FRONT_DEPTH = position(OFFSET_Y, OFFSET_INDEX, 2) + 1;
  localparam int VALID_DEPTH = position(OFFSET_VALID, gradient(2) + STEP_UPDATE, 0) + FORWARD + 1;

  // SEQUENCER
  logic               refresh_start;
  logic               refresh_run;
  logic               refresh_done;
  logic               pass_start;
  logic               pass_run;
  logic [2:0]         phase;
  logic signed [10:0] slot;
  logic signed [10:0] last_slot;
  logic               front_go;
  logic signed [1:0]  lag;
  logic [24:0]        error_energy;

  dpd_pass_sequencer #(
    .WINDOW      (WINDOW),
    .DONE_OFFSET (OFFSET_DONE)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .refresh_req   (refresh_req),
    .refresh_ack   (refresh_ack),
    .pass_req      (pass_req),
    .pass_ack      (pass_ack),
    .refresh_done  (refresh_done),
    .front_go      (front_go),
    .lag           (lag),
    .refresh_start (refresh_start),
    .refresh_run   (refresh_run),
    .pass_start    (pass_start),
    .pass_run      (pass_run),
    .phase         (phase),
    .slot          (slot),
    .last_slot     (last_slot)
  );

  // RESULTS
  // The lag and the error sum hold from the end of a pass until the next pass starts.
  assign pass_lag = lag;
  assign pass_error = 32'(error_energy);

  // WINDOW PHASES
  // phase_hit[p] marks the cycles of the pass with offset p within a window.
  logic [WINDOW-1:0] phase_hit;

  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      phase_hit[p] = pass_run && phase == 3'(p);
    end
  end

  // LAG SEARCH
  logic                  search_read;
  logic [CAP_AW-1:0]     search_word;
  logic                  lane_lag;
  logic [32*LANES-1:0]   lag_a;
  logic [32*LANES-1:0]   lag_b;
  logic [33*LANES-1:0]   lane_p_q;
  logic                  energy_lag;
  logic [31:0]           energy_lag_a;
  logic [32:0]           square_sum;

  dpd_lag_search #(
    .LANES      (LANES),
    .FRONT_LEAD (2 * WINDOW + OFFSET_VALID)
  ) u_lag_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .start      (pass_start),
    .read_next  (search_read),
    .read_word  (search_word),
    .ref_rdata  (ref_adp_rdata),
    .fb_rdata   (fb_adp_rdata),
    .lane_lag   (lane_lag),
    .lane_a     (lag_a),
    .lane_b     (lag_b),
    .lane_p_q   (lane_p_q),
    .energy_lag (energy_lag),
    .energy_a   (energy_lag_a),
    .energy_p_q (square_sum),
    .front_go   (front_go),
    .lag        (lag)
  );

  // CAPTURE READS
  // The front reads y(slot + 1) for the next window; the reference read of window
  // slot - OFFSET_VALID / WINDOW fetches z(n) with n = window - lag, only for n in 3..1022.
  logic               front_read;
  logic signed [10:0] front_sample;
  logic signed [10:0] valid_window;             // slot - OFFSET_VALID / WINDOW
  logic signed [10:0] ref_sample;
  logic               ref_read;
  logic [3:0]         fb_valid;                 // request and the three cycles after it
  logic [3:0]         fb_half;
  logic [3:0]         ref_valid;
  logic [3:0]         ref_half;

  assign front_sample = slot + 11'sd1;
  assign front_read = phase_hit[phase_of(WINDOW - 1)] && front_sample <= last_slot;
  assign ref_sample = valid_window - 11'(lag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_window <= '0;
    end else if (front_go) begin
      valid_window <= -11'sd1 - 11'(OFFSET_VALID / WINDOW);
    end else if (phase_hit[phase_of(WINDOW - 1)]) begin
      valid_window <= valid_window + 11'sd1;
    end
  end

  assign ref_read = phase_hit[phase_of(OFFSET_VALID)] && ref_sample >= 11'sd3 && ref_sample <= 11'sd1022;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adp_fb_req <= 1'b0;
      adp_ref_req <= 1'b0;
      fb_valid <= '0;
      ref_valid <= '0;
    end else begin
      adp_fb_req <= search_read || front_read;
      adp_ref_req <= search_read || ref_read;
      fb_valid <= {fb_valid[2:0], search_read || front_read};
      ref_valid <= {ref_valid[2:0], search_read || ref_read};
    end
  end

  always_ff @(posedge clk) begin
    adp_fb_addr <= search_read ? search_word : CAP_AW'(front_sample[9:1]);
    adp_ref_addr <= search_read ? search_word : CAP_AW'(ref_sample[9:1]);
    fb_half <= {fb_half[2:0], front_sample[0]};
    ref_half <= {ref_half[2:0], ref_sample[0]};
  end

  // FEEDBACK SAMPLES
  logic [31:0] y_history [Y_DEPTH];             // y(j - k), {I, Q}
  logic [FRONT_DEPTH-1:0] front_valid;

  logic clk_feedback_history;

  dpd_clock_gate u_gate_feedback_history (
    .clk         (clk),
    .enable      (phase_hit[phase_of(OFFSET_Y)]),
    .test_enable (test_mode),
    .gclk        (clk_feedback_history)
  );

  always_ff @(posedge clk_feedback_history) begin
    y_history[0] <= fb_half[3] ? fb_adp_rdata[63:32] : fb_adp_rdata[31:0];
    for (int k = 1; k < Y_DEPTH; k++) begin
      y_history[k] <= y_history[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !pass_run) begin
      front_valid <= '0;
    end else if (phase_hit[phase_of(OFFSET_Y)]) begin
      front_valid <= {front_valid[FRONT_DEPTH-2:0], fb_valid[3]};
    end
  end

  // FEEDBACK INDEX
  logic [7:0] index;
  logic [7:0] index_history [INDEX_DEPTH];      // idx(y(j - k))

  dpd_mag_index u_index (
    .clk   (clk),
    .s_i   (y_history[0][31:16]),
    .s_q   (y_history[0][15:0]),
    .index (index)
  );

  logic clk_index_history;

  dpd_clock_gate u_gate_index_history (
    .clk         (clk),
    .enable      (phase_hit[phase_of(OFFSET_INDEX)]),
    .test_enable (test_mode),
    .gclk        (clk_index_history)
  );

  always_ff @(posedge clk_index_history) begin
    index_history[0] <= index;
    for (int k = 1; k < INDEX_DEPTH; k++) begin
      index_history[k] <= index_history[k - 1];
    end
  end

  // BACK-END VALID
  logic [VALID_DEPTH-1:0] sample_valid;         // window j - k carries a sample n in 3..1022

  always_ff @(posedge clk) begin
    if (!rst_n || !pass_run) begin
      sample_valid <= '0;
    end else if (phase_hit[phase_of(OFFSET_VALID)]) begin
      sample_valid <= {sample_valid[VALID_DEPTH-2:0], ref_sample >= 11'sd3 && ref_sample <= 11'sd1022};
    end
  end

  // ACTIVE TABLE READS
  // A read planned into the predistorter's slot of its table moves one cycle later;
  // the gain register takes whichever of the two cycles brought the data.
  logic [1:0]  next_phase;
  logic [2:0]  active_allowed;
  logic [2:0]  active_planned;
  logic [2:0]  active_req;
  logic [2:0]  active_load;
  logic [7:0]  active_addr [3];
  logic [7:0]  planned_addr [3];                // idx(y(j - m)) for window j
  logic [2:0]  active_pending;
  logic [2:0]  active_issued;
  logic [8:0]  active_flight;                   // cycles 1..3 after an active request, 3m+2:3m for tap m
  logic [31:0] active_rdata [3];
  logic [31:0] shadow_rdata [3];
  logic [31:0] active_early [3];
  logic [31:0] gain [3];
  logic [8:0]  refresh_read_count [3];
  logic [8:0]  refresh_write_count [3];

  assign next_phase = sample_phase + 2'd1;
  assign planned_addr[0] = index;
  assign planned_addr[1] = index_history[0];
  assign planned_addr[2] = index_history[1];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      active_rdata[m] = table_role ? tbl_adp_rdata[32*(2*m+1) +: 32] : tbl_adp_rdata[32*(2*m) +: 32];
      shadow_rdata[m] = table_role ? tbl_adp_rdata[32*(2*m) +: 32] : tbl_adp_rdata[32*(2*m+1) +: 32];
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      active_allowed[m] = next_phase != 2'(m);
      active_planned[m] = phase_hit[phase_of(OFFSET_INDEX)] && front_valid[position(OFFSET_Y, OFFSET_INDEX, m)];
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      active_req[m] = 1'b0;
      active_load[m] = 1'b0;
      active_addr[m] = planned_addr[m];
      if (refresh_run) begin
        active_req[m] = active_allowed[m] && refresh_read_count[m] != 9'd256;
        active_load[m] = active_req[m];
        active_addr[m] = refresh_read_count[m][7:0];
      end else begin
        active_req[m] = (active_planned[m] && active_allowed[m]) || active_pending[m];
        active_load[m] = active_planned[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_pending <= '0;
      active_issued <= '0;
      active_flight <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        active_pending[m] <= !refresh_run && active_planned[m] && !active_allowed[m];
        active_flight[3*m +: 3] <= {active_flight[3*m +: 2], active_issued[m]};
      end
      active_issued <= active_req;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_early
    logic        clk_early;
    logic [31:0] early;

    dpd_clock_gate u_gate_early (
      .clk         (clk),
      .enable      (phase_hit[phase_of(OFFSET_EARLY)] && active_flight[3*m+2]),
      .test_enable (test_mode),
      .gclk        (clk_early)
    );

    always_ff @(posedge clk_early) begin
      early <= active_rdata[m];
    end

    assign active_early[m] = early;
  end

  logic clk_gain;

  dpd_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (phase_hit[phase_of(OFFSET_GAIN)]),
    .test_enable (test_mode),
    .gclk        (clk_gain)
  );

  always_ff @(posedge clk_gain) begin
    for (int m = 0; m < 3; m++) begin
      gain[m] <= active_flight[3*m+2] ? active_rdata[m] : active_early[m];
    end
  end

  // REFRESH COUNTERS
  logic clk_refresh;

  dpd_clock_gate u_gate_refresh (
    .clk         (clk),
    .enable      (refresh_start || refresh_run),
    .test_enable (test_mode),
    .gclk        (clk_refresh)
  );

  always_ff @(posedge clk_refresh) begin
    for (int m = 0; m < 3; m++) begin
      if (refresh_start) begin
        refresh_read_count[m] <= '0;
        refresh_write_count[m] <= '0;
      end else if (refresh_run) begin
        if (active_req[m]) begin
          refresh_read_count[m] <= refresh_read_count[m] + 9'd1;
        end
        if (active_flight[3*m+2]) begin
          refresh_write_count[m] <= refresh_write_count[m] + 9'd1;
        end
      end
    end
  end

  assign refresh_done = refresh_run && refresh_write_count[0] == 9'd256 && refresh_write_count[1] == 9'd256
                     && refresh_write_count[2] == 9'd256;

  // MAC LANES
  logic [2:0]            lane_slot;
  logic                  lane_enable;
  logic [3*32-1:0]       forward_a;
  logic [3*32-1:0]       forward_gain;
  logic [3*32-1:0]       backward_a;
  logic [31:0]           error;
  logic [33*LANES-1:0]   lane_p_i;

  always_comb begin
    lane_slot = '0;
    for (int p = 0; p < WINDOW; p++) begin
      if (phase == 3'(p)) begin
        lane_slot = 3'((p + WINDOW - phase_of(OFFSET_FORWARD)) % WINDOW);
      end
    end
  end

  assign lane_enable = lane_lag || pass_run;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      forward_a[32*m +: 32] = y_history[position(OFFSET_Y, OFFSET_FORWARD + forward_cycle(m), m)];
      forward_gain[32*m +: 32] = gain[m];
      backward_a[32*m +: 32] = y_history[position(OFFSET_Y, gradient(m), m)];
    end
  end

  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      dpd_adapt_lane #(
        .LANE  (l),
        .LANES (LANES)
      ) u_lane (
        .clk          (clk),
        .test_mode    (test_mode),
        .enable       (lane_enable),
        .lag_mode     (lane_lag),
        .slot         (lane_slot),
        .lag_a        (lag_a[32*l +: 32]),
        .lag_b        (lag_b[32*l +: 32]),
        .forward_a    (forward_a),
        .forward_gain (forward_gain),
        .backward_a   (backward_a),
        .error        (error),
        .p_i          (lane_p_i[33*l +: 33]),
        .p_q          (lane_p_q[33*l +: 33])
      );
    end
  endgenerate

  // ESTIMATE AND ERROR
  // Products that arrive before the last forward product wait in a register.
  logic signed [32:0] forward_i [3];
  logic signed [32:0] forward_q [3];
  logic signed [32:0] held_i [3];
  logic signed [32:0] held_q [3];
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic [31:0]        z_sample;

  for (genvar m = 0; m < 2; m++) begin : g_held
    logic               clk_held;
    logic signed [32:0] product_i;
    logic signed [32:0] product_q;

    dpd_clock_gate u_gate_held (
      .clk         (clk),
      .enable      (phase_hit[phase_of(OFFSET_FORWARD + forward_cycle(m) + PRODUCT)]),
      .test_enable (test_mode),
      .gclk        (clk_held)
    );

    always_ff @(posedge clk_held) begin
      product_i <= lane_p_i[33*(m % LANES) +: 33];
      product_q <= lane_p_q[33*(m % LANES) +: 33];
    end

    assign held_i[m] = product_i;
    assign held_q[m] = product_q;
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      if (forward_cycle(m) == forward_cycle(2)) begin
        forward_i[m] = lane_p_i[33*(m % LANES) +: 33];
        forward_q[m] = lane_p_q[33*(m % LANES) +: 33];
      end else begin
        forward_i[m] = held_i[m];
        forward_q[m] = held_q[m];
      end
    end
  end

  logic clk_sum;

  dpd_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (phase_hit[phase_of(OFFSET_SUM)]),
    .test_enable (test_mode),
    .gclk        (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum_i <= 35'(forward_i[0]) + 35'(forward_i[1]) + 35'(forward_i[2]) + 35'sd8192;
    sum_q <= 35'(forward_q[0]) + 35'(forward_q[1]) + 35'(forward_q[2]) + 35'sd8192;
  end

  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic clk_estimate;
  logic clk_reference;
  logic clk_error;

  dpd_clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (phase_hit[phase_of(OFFSET_ESTIMATE)]),
    .test_enable (test_mode),
    .gclk        (clk_estimate)
  );

  always_ff @(posedge clk_estimate) begin
    estimate_i <= saturate(sum_i[34:14]);
    estimate_q <= saturate(sum_q[34:14]);
  end

  dpd_clock_gate u_gate_reference (
    .clk         (clk),
    .enable      (pass_run && ref_valid[3]),
    .test_enable (test_mode),
    .gclk        (clk_reference)
  );

  always_ff @(posedge clk_reference) begin
    z_sample <= ref_half[3] ? ref_adp_rdata[63:32] : ref_adp_rdata[31:0];
  end

  dpd_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (phase_hit[phase_of(OFFSET_ERROR)]),
    .test_enable (test_mode),
    .gclk        (clk_error)
  );

  always_ff @(posedge clk_error) begin
    error[31:16] <= saturate(21'($signed(z_sample[31:16])) - 21'(estimate_i));
    error[15:0] <= saturate(21'($signed(z_sample[15:0])) - 21'(estimate_q));
  end

  // ERROR ENERGY
  logic energy_add;

  assign energy_add = phase_hit[phase_of(gradient(0) + PRODUCT)]
                   && sample_valid[position(OFFSET_VALID, gradient(0) + PRODUCT, 0)];

  dpd_energy_unit u_energy (
    .clk          (clk),
    .enable       (lane_enable),
    .lag_mode     (energy_lag),
    .lag_a        (energy_lag_a),
    .error        (error),
    .clear        (!rst_n || pass_start),
    .accumulate   (energy_add),
    .square_sum   (square_sum),
    .error_energy (error_energy)
  );

  // SHADOW UPDATES
  // A write requested in the same cycle as a read or later is not seen by that read.
  logic [3*32-1:0] update_wdata;
  logic [2:0]      shadow_req;
  logic [2:0]      shadow_we;
  logic [7:0]      shadow_addr [3];

  generate
    for (genvar tap = 0; tap < 3; tap++) begin : g_tap
      localparam int LANE = (3 + tap) % LANES;
      localparam int GRADIENT = gradient(tap);
      localparam int BASE = position(OFFSET_INDEX, GRADIENT + STEP_SHIFT, tap);
      localparam int READ_INDEX = position(OFFSET_INDEX, GRADIENT + STEP_READ - 1, tap);
      localparam int WRITE_INDEX = position(OFFSET_INDEX, GRADIENT + STEP_WRITE - 1, tap);
      localparam int READ_VALID = position(OFFSET_VALID, GRADIENT + STEP_READ - 1, 0);
      localparam int WRITE_VALID = position(OFFSET_VALID, GRADIENT + STEP_WRITE - 1, 0);
      localparam int MATCH_VALID = position(OFFSET_VALID, GRADIENT + STEP_SHIFT, 0);
      logic [1:0]  match;
      logic        read_slot;
      logic        write_slot;
      logic [31:0] wdata;
      logic        request;
      logic        write;
      logic [7:0]  address;

      always_comb begin
        match = '0;
        for (int k = 1; k <= FORWARD; k++) begin
          match[k - 1] = sample_valid[MATCH_VALID + k] && index_history[BASE] == index_history[BASE + k];
        end
      end

      dpd_shadow_rmw #(
        .FORWARD (FORWARD)
      ) u_rmw (
        .clk          (clk),
        .test_mode    (test_mode),
        .mu_shift     (mu_shift),
        .product_i    (lane_p_i[33*LANE +: 33]),
        .product_q    (lane_p_q[33*LANE +: 33]),
        .round_load   (phase_hit[phase_of(GRADIENT + STEP_ROUND)]),
        .shift_load   (phase_hit[phase_of(GRADIENT + STEP_SHIFT)]),
        .update_load  (phase_hit[phase_of(GRADIENT + STEP_UPDATE)]),
        .match        (match),
        .shadow_rdata (shadow_rdata[tap]),
        .refresh_load (refresh_run && active_flight[3*tap+2]),
        .refresh_data (active_rdata[tap]),
        .wdata        (wdata)
      );

      assign read_slot = phase_hit[phase_of(GRADIENT + STEP_READ - 1)] && sample_valid[READ_VALID];
      assign write_slot = phase_hit[phase_of(GRADIENT + STEP_WRITE - 1)] && sample_valid[WRITE_VALID];

      always_comb begin
        request = 1'b0;
        write = 1'b0;
        address = index_history[READ_INDEX];
        if (refresh_run) begin
          request = active_flight[3*tap+2];
          write = 1'b1;
          address = refresh_write_count[tap][7:0];
        end else if (read_slot) begin
          request = 1'b1;
        end else if (write_slot) begin
          request = 1'b1;
          write = 1'b1;
          address = index_history[WRITE_INDEX];
        end
      end

      assign update_wdata[32*tap +: 32] = wdata;
      assign shadow_req[tap] = request;
      assign shadow_we[tap] = write;
      assign shadow_addr[tap] = address;
    end
  endgenerate

  // TABLE REQUEST REGISTERS
  // Copy table_role of tap m is active and copy 1 - table_role is its shadow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adp_tbl_req <= '0;
      adp_tbl_we <= '0;
    end else begin
      for (int t = 0; t < TABLES; t++) begin
        if ((t % 2) == int'(table_role)) begin
          adp_tbl_req[t] <= active_req[t / 2];
          adp_tbl_we[t] <= 1'b0;
        end else begin
          adp_tbl_req[t] <= shadow_req[t / 2];
          adp_tbl_we[t] <= shadow_we[t / 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TABLES; t++) begin
      if ((t % 2) == int'(table_role)) begin
        if (active_load[t / 2]) begin
          adp_tbl_addr[TABLE_AW*t +: TABLE_AW] <= active_addr[t / 2];
        end
      end else if (shadow_req[t / 2]) begin
        adp_tbl_addr[TABLE_AW*t +: TABLE_AW] <= shadow_addr[t / 2];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      adp_tbl_wdata[32*t +: 32] = update_wdata[32*(t / 2) +: 32];
    end
  end

  // CHECKS
  generate
    for (genvar t = 0; t < TABLES; t++) begin : g_check
      active_outside_pd_slot : assert property (@(posedge clk) disable iff (!rst_n)
        !(adp_tbl_req[t] && (t % 2) == int'(table_role) && sample_phase == 2'(t / 2)));
      active_never_written : assert property (@(posedge clk) disable iff (!rst_n)
        !(adp_tbl_req[t] && adp_tbl_we[t] && (t % 2) == int'(table_role)));
    end
  endgenerate

  search_and_pass_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(search_read && (front_read || ref_read)));

endmodule
