// Shared sizes, latencies and register addresses of the dpd_tx chain.
package dpd_tx_pkg;

  // SIZING
  parameter int ADAPT_LANES = 1;                // complex MAC lanes in the adaptation, 1 to 3

  // SAMPLES AND TABLES
  parameter int SAMPLE_W = 16;                  // baseband I and Q
  parameter int GAIN_W = 16;                    // table gain I and Q, unity 0x4000
  parameter int TAPS = 3;
  parameter int TABLE_DEPTH = 256;
  parameter int TABLE_AW = 8;
  parameter int TABLES = 6;                     // physical macros, table t = 2*tap + copy
  parameter logic [GAIN_W-1:0] GAIN_UNITY = 16'h4000;

  // CAPTURE
  parameter int CAP_SAMPLES = 1024;
  parameter int CAP_WORDS = 512;                // two samples a 64-bit word
  parameter int CAP_AW = 9;                     // word address, macro = addr[8:7]
  parameter int CAP_MACROS = 4;
  parameter int LOOP_DELAY_W = 16;              // feedback start delay in observation samples

  // INTERPOLATOR AND MODULATOR
  parameter int PHASES = 8;                     // real output samples a core cycle
  parameter int INTERP_W = 12;                  // modulator input
  parameter int MOD_UNITS = 10;
  parameter int MOD_KEEP = 32;
  parameter int MOD_OVERLAP = 8;
  parameter int MOD_BLOCK = MOD_KEEP + MOD_OVERLAP;
  parameter logic [7:0] SER_IDLE = 8'h55;

  // PIPELINE LATENCIES
  parameter int CMUL_LATENCY = 3;               // complex multiply, inputs to product
  parameter int INDEX_LATENCY = 6;              // magnitude index, sample to index
  parameter int TABLE_READ_LATENCY = 3;         // table request cycle to read data
  parameter int CAP_READ_LATENCY = 3;           // capture read request cycle to read data

  // RING RESPONSE STATUS
  parameter logic [1:0] STATUS_OK = 2'd0;
  parameter logic [1:0] STATUS_BUSY = 2'd1;
  parameter logic [1:0] STATUS_ERROR = 2'd2;

endpackage
