// Shared sizes of the demapper
package sdm_pkg;

  // Slip states combined per symbol; 1 to 4 are supported
  localparam int SLIP_STATES = 2;

  // Stream geometry
  localparam int LANES = 4;
  localparam int SYMBOL_BITS = 16;
  localparam int LLR_BITS = 5;
  localparam int LLRS_PER_SYMBOL = 6;

  // Delay buffer
  localparam int DELAY_BEATS = 192;
  localparam int BUFFER_WORDS = 256;

  // Interval statistics from one partition
  localparam int STAT_COUNT_BITS = 6;
  localparam int STAT_ENERGY_BITS = 21;
  localparam int STAT_PHASE_BITS = 29;

  // Gate scale and record words
  localparam int SCALE_BITS = 16;
  localparam int RING_A_BITS = 17;
  localparam int RING_B_BITS = 12;
  localparam int RINGS = 9;
  localparam int RECORD_WORDS = 6;

endpackage
