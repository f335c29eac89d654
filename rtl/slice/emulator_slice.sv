module emulator_slice
  import emulator_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         clock_enable,
  input  logic                         reset_n,

  // Samples and slot token
  input  logic [SAMPLE_BUS_WIDTH-1:0]  sample_data,
  input  logic [LANES-1:0]             sample_load,
  input  logic                         slot_start,
  input  logic                         slot_uplink,
  input  logic                         slot_page,
  input  logic                         slot_zero,

  // Coefficient write port
  input  logic [ENTRY_WIDTH-1:0]       coef_data,
  input  logic [2:0]                   coef_tap,
  input  logic                         coef_page,
  input  logic                         coef_dl_enable,
  input  logic [1:0]                   coef_dl_lane,
  input  logic [1:0]                   coef_dl_stream,
  input  logic                         coef_ul_enable,
  input  logic [1:0]                   coef_ul_lane,
  input  logic [1:0]                   coef_ul_stream,

  // Results
  output logic [LANES*RESULT_WIDTH-1:0] result_data,
  output logic                         result_valid,
  output logic                         result_uplink,

  // Scan
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

endmodule
