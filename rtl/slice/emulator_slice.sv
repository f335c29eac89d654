// The slice runs one 35-cycle slot per sample period on its four lanes and
// returns the lane results, or their DL sum, from the result register loaded
// 39 cycles after the slot start is captured. Every input is registered next
// to its pin, and the whole slice, memories included, runs on one gated clock.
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

  // Clock gate
  logic clock;

  clock_gate u_clock_gate (
    .clock      (core_clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clock(clock)
  );

  // Reset and slot capture
  // The reset pin is registered like every other input, so the slice comes
  // out of reset and starts its sweep one cycle after reset_n rises.
  logic slice_reset_n;
  logic start_captured;
  logic uplink_captured;
  logic page_captured;
  logic zero_captured;

  always_ff @(posedge clock) begin
    slice_reset_n <= reset_n;
  end

  always_ff @(posedge clock) begin
    if (!slice_reset_n) begin
      start_captured <= 1'b0;
      uplink_captured <= 1'b0;
      page_captured <= 1'b0;
      zero_captured <= 1'b0;
    end else begin
      start_captured <= slot_start;
      if (slot_start) begin
        uplink_captured <= slot_uplink;
        page_captured <= slot_page;
        zero_captured <= slot_zero;
      end
    end
  end

  // Sequencer
  logic [DELAY_ADDRESS_WIDTH-1:0]       write_pointer;
  logic                                 delay_write;
  logic                                 write_samples;
  logic [1:0]                           delay_enable;
  logic                                 delay_select_downlink;
  logic                                 delay_select_uplink;
  logic [STREAMS-1:0]                   stream_select;
  logic                                 coefficient_read_enable;
  logic [COEFFICIENT_ADDRESS_WIDTH-1:0] coefficient_read_address;
  logic                                 coefficient_sweep;
  logic                                 accumulate_enable;
  logic                                 accumulate_first;
  logic                                 reduction_load;
  logic                                 reduction_uplink;

  slice_sequencer u_sequencer (
    .clock                   (clock),
    .reset_n                 (slice_reset_n),
    .slot_start              (start_captured),
    .slot_uplink             (uplink_captured),
    .slot_page               (page_captured),
    .slot_zero               (zero_captured),
    .write_pointer           (write_pointer),
    .delay_write             (delay_write),
    .write_samples           (write_samples),
    .delay_enable            (delay_enable),
    .delay_select_downlink   (delay_select_downlink),
    .delay_select_uplink     (delay_select_uplink),
    .stream_select           (stream_select),
    .coefficient_read_enable (coefficient_read_enable),
    .coefficient_read_address(coefficient_read_address),
    .coefficient_sweep       (coefficient_sweep),
    .accumulate_enable       (accumulate_enable),
    .accumulate_first        (accumulate_first),
    .reduction_load          (reduction_load),
    .reduction_uplink        (reduction_uplink)
  );

  // Coefficient write port
  logic [LANES-1:0]                                coefficient_write_enable;
  logic [LANES-1:0][COEFFICIENT_ADDRESS_WIDTH-1:0] coefficient_write_address;
  logic [MEMORY_WIDTH-1:0]                         coefficient_write_data;
  logic [LANES-1:0][MEMORY_WIDTH-1:0]              coefficient_write_mask;

  slice_coefficient_write u_coefficient_write (
    .clock          (clock),
    .reset_n        (slice_reset_n),
    .coef_data      (coef_data),
    .coef_tap       (coef_tap),
    .coef_page      (coef_page),
    .coef_dl_enable (coef_dl_enable),
    .coef_dl_lane   (coef_dl_lane),
    .coef_dl_stream (coef_dl_stream),
    .coef_ul_enable (coef_ul_enable),
    .coef_ul_lane   (coef_ul_lane),
    .coef_ul_stream (coef_ul_stream),
    .sweep          (coefficient_sweep),
    .sweep_address  (write_pointer[COEFFICIENT_ADDRESS_WIDTH-1:0]),
    .write_enable   (coefficient_write_enable),
    .write_address  (coefficient_write_address),
    .write_data     (coefficient_write_data),
    .write_mask     (coefficient_write_mask)
  );

  // Lanes
  // The lanes are instantiated one by one rather than in a generate loop, so
  // that their instance names stay u_lane0 to u_lane3 for the floorplan.
  logic [LANES-1:0][RESULT_WIDTH-1:0] lane_result;

  lane u_lane0 (
    .clock                    (clock),
    .sample_data              (sample_data),
    .sample_load              (sample_load[0]),
    .write_pointer            (write_pointer),
    .delay_write              (delay_write),
    .write_samples            (write_samples),
    .delay_enable             (delay_enable),
    .delay_select_downlink    (delay_select_downlink),
    .delay_select_uplink      (delay_select_uplink),
    .stream_select            (stream_select),
    .coefficient_read_enable  (coefficient_read_enable),
    .coefficient_read_address (coefficient_read_address),
    .coefficient_write_enable (coefficient_write_enable[0]),
    .coefficient_write_address(coefficient_write_address[0]),
    .coefficient_write_data   (coefficient_write_data),
    .coefficient_write_mask   (coefficient_write_mask[0]),
    .accumulate_enable        (accumulate_enable),
    .accumulate_first         (accumulate_first),
    .result                   (lane_result[0])
  );

  lane u_lane1 (
    .clock                    (clock),
    .sample_data              (sample_data),
    .sample_load              (sample_load[1]),
    .write_pointer            (write_pointer),
    .delay_write              (delay_write),
    .write_samples            (write_samples),
    .delay_enable             (delay_enable),
    .delay_select_downlink    (delay_select_downlink),
    .delay_select_uplink      (delay_select_uplink),
    .stream_select            (stream_select),
    .coefficient_read_enable  (coefficient_read_enable),
    .coefficient_read_address (coefficient_read_address),
    .coefficient_write_enable (coefficient_write_enable[1]),
    .coefficient_write_address(coefficient_write_address[1]),
    .coefficient_write_data   (coefficient_write_data),
    .coefficient_write_mask   (coefficient_write_mask[1]),
    .accumulate_enable        (accumulate_enable),
    .accumulate_first         (accumulate_first),
    .result                   (lane_result[1])
  );

  lane u_lane2 (
    .clock                    (clock),
    .sample_data              (sample_data),
    .sample_load              (sample_load[2]),
    .write_pointer            (write_pointer),
    .delay_write              (delay_write),
    .write_samples            (write_samples),
    .delay_enable             (delay_enable),
    .delay_select_downlink    (delay_select_downlink),
    .delay_select_uplink      (delay_select_uplink),
    .stream_select            (stream_select),
    .coefficient_read_enable  (coefficient_read_enable),
    .coefficient_read_address (coefficient_read_address),
    .coefficient_write_enable (coefficient_write_enable[2]),
    .coefficient_write_address(coefficient_write_address[2]),
    .coefficient_write_data   (coefficient_write_data),
    .coefficient_write_mask   (coefficient_write_mask[2]),
    .accumulate_enable        (accumulate_enable),
    .accumulate_first         (accumulate_first),
    .result                   (lane_result[2])
  );

  lane u_lane3 (
    .clock                    (clock),
    .sample_data              (sample_data),
    .sample_load              (sample_load[3]),
    .write_pointer            (write_pointer),
    .delay_write              (delay_write),
    .write_samples            (write_samples),
    .delay_enable             (delay_enable),
    .delay_select_downlink    (delay_select_downlink),
    .delay_select_uplink      (delay_select_uplink),
    .stream_select            (stream_select),
    .coefficient_read_enable  (coefficient_read_enable),
    .coefficient_read_address (coefficient_read_address),
    .coefficient_write_enable (coefficient_write_enable[3]),
    .coefficient_write_address(coefficient_write_address[3]),
    .coefficient_write_data   (coefficient_write_data),
    .coefficient_write_mask   (coefficient_write_mask[3]),
    .accumulate_enable        (accumulate_enable),
    .accumulate_first         (accumulate_first),
    .result                   (lane_result[3])
  );

  // Reduction and result register
  slice_reduction u_reduction (
    .clock           (clock),
    .reset_n         (slice_reset_n),
    .lane_result     (lane_result),
    .reduction_load  (reduction_load),
    .reduction_uplink(reduction_uplink),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_uplink   (result_uplink)
  );

  // Scan
  // The chains are inserted by the flow, which connects scan_in and drives
  // scan_out then.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
