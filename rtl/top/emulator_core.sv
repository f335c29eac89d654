module emulator_core
  import emulator_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // Base-station side
  input  logic [BEAT_WIDTH-1:0]       bs_in_data,
  input  logic                        bs_in_valid,
  output logic                        bs_in_ready,
  output logic [BEAT_WIDTH-1:0]       bs_out_data,
  output logic                        bs_out_valid,
  input  logic                        bs_out_ready,

  // User side
  input  logic [BEAT_WIDTH-1:0]       user_in_data,
  input  logic                        user_in_valid,
  output logic                        user_in_ready,
  output logic [BEAT_WIDTH-1:0]       user_out_data,
  output logic                        user_out_valid,
  input  logic                        user_out_ready,

  // Snapshot link
  input  logic [BEAT_WIDTH-1:0]       snapshot_data,
  input  logic                        snapshot_valid,
  output logic                        snapshot_ready,
  input  logic                        snapshot_last,

  // Direction
  input  logic                        tdd_strobe,
  input  logic                        tdd_uplink,

  // Register ring
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [RING_WIDTH-1:0]       ring_in_data,
  input  logic                        ring_in_valid,
  output logic [RING_WIDTH-1:0]       ring_out_data,
  output logic                        ring_out_valid,

  // Scan
  input  logic                        scan_en,
  input  logic [CORE_SCAN_CHAINS-1:0] scan_in,
  output logic [CORE_SCAN_CHAINS-1:0] scan_out
);

endmodule
