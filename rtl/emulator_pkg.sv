package emulator_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int SLICES = 4;
  localparam int STREAMS = 4;
  localparam int TAPS = 8;
  localparam int MACS_PER_SLOT = STREAMS * TAPS;
  localparam int SLOT_CYCLES = 35;

  // Number formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int COMPLEX_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int DELAY_WIDTH = 8;
  localparam int ENTRY_WIDTH = DELAY_WIDTH + COMPLEX_WIDTH;
  localparam int ACCUMULATOR_WIDTH = 32;
  localparam int RESULT_WIDTH = 2 * ACCUMULATOR_WIDTH;

  // Buses
  localparam int BEAT_WIDTH = 128;
  localparam int SAMPLE_BUS_WIDTH = 4 * COMPLEX_WIDTH;
  localparam int BS_BEATS = 4;

  // Memories
  localparam int DELAY_DEPTH = 256;
  localparam int DELAY_ADDRESS_WIDTH = 8;
  localparam int MEMORY_WIDTH = 64;
  localparam int COEFFICIENT_ADDRESS_WIDTH = 6;
  localparam int SNAPSHOT_BEATS = 128;
  localparam int SNAPSHOT_ADDRESS_WIDTH = 7;
  localparam int SNAPSHOT_BANKS = 3;
  localparam int SET_TAPS = 512;

  // Sequencing
  localparam int SWEEP_CYCLES = 256;
  localparam int DRAIN_SLOTS = 256;
  localparam int STEP_SLOTS = 64;
  localparam int PAGE_SWAP_SLOT = 32;
  localparam int PARTIAL_PERIOD_CYCLES = 35;
  localparam int OUTPUT_PERIODS = 2;

  // Register ring
  localparam int RING_WIDTH = 8;
  localparam int FRAME_BYTES = 5;
  localparam int REGISTER_WIDTH = 16;
  localparam int REGISTER_ADDRESS_WIDTH = 8;

  // Scan
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int CORE_SCAN_CHAINS = 20;

endpackage
