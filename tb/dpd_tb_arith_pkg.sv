`timescale 1ns/1ps

package dpd_tb_arith_pkg;

  typedef struct packed {
    logic signed [15:0] i;
    logic signed [15:0] q;
  } sample_t;

  // Ring packet as the bench sees it, byte 0 in bits 7:0.
  typedef struct packed {
    logic [127:0] bytes;
    int           length;
    longint       start_cycle;
  } ring_packet_t;

  // SAMPLE ARITHMETIC
  function automatic logic signed [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic longint round14(input longint value);
    return (value + 8192) >>> 14;
  endfunction

  function automatic int unsigned isqrt(input longint unsigned value);
    longint unsigned root;
    longint unsigned bit_value;
    root = 0;
    bit_value = 64'd1 << 62;
    while (bit_value > value) begin
      bit_value = bit_value >> 2;
    end
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value = value - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return int'(root);
  endfunction

  function automatic int unsigned magnitude_index(input sample_t s);
    longint unsigned energy;
    int unsigned root;
    energy = longint'(s.i) * longint'(s.i) + longint'(s.q) * longint'(s.q);
    root = isqrt(energy >> 14);
    return (root > 255) ? 255 : root;
  endfunction

  // Lag search magnitude, |I| of -32768 taken as 32768.
  function automatic int unsigned lag_magnitude(input sample_t s);
    int unsigned abs_i;
    int unsigned abs_q;
    int unsigned larger;
    int unsigned smaller;
    abs_i = (s.i < 0) ? int'(-longint'(s.i)) : int'(s.i);
    abs_q = (s.q < 0) ? int'(-longint'(s.q)) : int'(s.q);
    larger = (abs_i > abs_q) ? abs_i : abs_q;
    smaller = (abs_i > abs_q) ? abs_q : abs_i;
    return (larger + (smaller >> 1)) >> 8;
  endfunction

  function automatic sample_t word_sample(input logic [31:0] word);
    sample_t s;
    s.i = word[31:16];
    s.q = word[15:0];
    return s;
  endfunction

  function automatic logic [31:0] sample_word(input sample_t s);
    return {s.i, s.q};
  endfunction

  // PREDISTORTER
  // history[m] is x(n-m), tables[m] the active word of tap m at that sample's index.
  function automatic sample_t predistort(input sample_t history [3], input logic [31:0] gains [3]);
    longint total_i;
    longint total_q;
    sample_t result;
    total_i = 0;
    total_q = 0;
    for (int m = 0; m < 3; m++) begin
      longint gain_i;
      longint gain_q;
      gain_i = longint'($signed(gains[m][31:16]));
      gain_q = longint'($signed(gains[m][15:0]));
      total_i += longint'(history[m].i) * gain_i - longint'(history[m].q) * gain_q;
      total_q += longint'(history[m].i) * gain_q + longint'(history[m].q) * gain_i;
    end
    result.i = sat16(round14(total_i));
    result.q = sat16(round14(total_q));
    return result;
  endfunction

  // PA MODEL
  // Compression and phase both follow the normalised power r2 = |z|^2 / 2^15.
  function automatic sample_t pa_model(input sample_t z, input int compression, input int phase_slope);
    longint power;
    longint gain;
    longint angle;
    longint cosine;
    longint sine;
    longint gain_i;
    longint gain_q;
    sample_t y;
    power = (longint'(z.i) * longint'(z.i) + longint'(z.q) * longint'(z.q)) >>> 15;
    gain = 16384 - ((power * compression) >>> 15);
    angle = (power * phase_slope) >>> 15;
    cosine = 16384 - ((angle * angle) >>> 15);
    sine = angle;
    gain_i = (gain * cosine) >>> 14;
    gain_q = (gain * sine) >>> 14;
    y.i = sat16(round14(longint'(z.i) * gain_i - longint'(z.q) * gain_q));
    y.q = sat16(round14(longint'(z.i) * gain_q + longint'(z.q) * gain_i));
    return y;
  endfunction

endpackage
