// Soapberry-ACQ package
package acq_pkg;

  // sizing
  localparam int LANES = 4;

  // chip and code
  localparam int CHIP_BITS = 4;
  localparam int INDEX_BITS = 10;
  localparam int LANE_BITS = INDEX_BITS + 2 * CHIP_BITS;
  localparam int CODE_LENGTH = 1023;
  localparam int POINTS = 1024;
  localparam int BEATS = POINTS / 4;

  // bins and slots
  localparam int SLICES = 4;
  localparam int SLOTS = 4;
  localparam int BINS = SLICES * SLOTS;

  // arithmetic widths
  localparam int ROT_BITS = 7;
  localparam int WORK_BITS = 16;
  localparam int FINAL_BITS = 17;
  localparam int POWER_BITS = 33;
  localparam int ENERGY_BITS = 16;
  localparam int STEP_BITS = 16;
  localparam int SCALE_BITS = 5;

  // slice memories
  localparam int MEMORY_BITS = 64;
  localparam int WORK_ADDRESS_BITS = 8;
  localparam int ACCUMULATOR_ADDRESS_BITS = 9;
  localparam int PASSES = 5;

  // candidate lists
  localparam int LIST_DEPTH = 8;
  localparam int LIST_BITS = ENERGY_BITS + 2 + INDEX_BITS;

  // records
  localparam int RECORD_BITS = 64;
  localparam int QUEUE_DEPTH = 16;

  // top level
  localparam int LENGTH_BITS = 6;
  localparam int BIN_BITS = 4;
  localparam int RANK_BITS = 3;
  localparam int COUNT_BITS = 16;
  localparam logic [INDEX_BITS-1:0] RESET_TAPS = 10'h204;
  localparam logic [INDEX_BITS-1:0] RESET_SEED = 10'h3FF;
  localparam logic [INDEX_BITS-1:0] MAP_START = 10'h200;

endpackage
