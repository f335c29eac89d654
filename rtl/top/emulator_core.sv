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

  // Reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_reset;

  reset_synchronizer u_reset_sync_core (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .reset_n_out(core_reset_n)
  );

  reset_synchronizer u_reset_sync_ring (
    .clock      (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_n_out(ring_reset_n)
  );

  assign ring_reset = !ring_reset_n;

  // Unit resets
  // Each unit of the top takes its synchronous reset from a register of its
  // own, placed among its loads, so that no reset path crosses the die from
  // the synchronizer in one cycle. The registers share one D and are kept
  // apart in synthesis, so every unit sees the reset in the same cycle, one
  // after the synchronizer. The slice resets are registered from the
  // clock_control copy and again inside the slice, so the slices release two
  // cycles after the top's units.
  logic              sweep_reset_n;
  logic              bs_port_reset_n;
  logic              user_port_reset_n;
  logic              direction_reset_n;
  logic              scheduler_reset_n;
  logic              clock_control_reset_n;
  logic              snapshot_store_reset_n;
  logic              interpolator_reset_n;
  logic              crossbar_reset_n;
  logic              register_file_reset_n;
  logic              ring_core_reset_n;
  logic [SLICES-1:0] rounding_reset_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    sweep_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    bs_port_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    user_port_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    direction_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    scheduler_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    clock_control_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    snapshot_store_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    interpolator_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    crossbar_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    register_file_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    ring_core_reset_n <= core_reset_n;
  end

  // The rounding units take their reset one stage later, from the
  // clock_control copy, so they are still in reset on the first edge after
  // the slices' last working edge. A slice can load one more result on that
  // edge, and a short reset would otherwise let it reach the ports after
  // they have left reset. The ports still clear what the rounding units held
  // before, because they are in reset one cycle earlier.
  for (genvar k = 0; k < SLICES; k++) begin : gen_rounding_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      rounding_reset_n[k] <= clock_control_reset_n;
    end
  end

  // Zero sweep. The slices sweep for 256 cycles, starting two cycles after
  // the top's units leave reset, and we keep the ports closed for 260 to
  // leave a margin. The flag also carries the core's reset state to the
  // ring side and is set by the reset itself.
  localparam int SWEEP_HOLD_CYCLES = SWEEP_CYCLES + 4;
  localparam int SWEEP_WIDTH = $clog2(SWEEP_HOLD_CYCLES);

  logic                   sweep_active;
  logic [SWEEP_WIDTH-1:0] sweep_count;

  always_ff @(posedge core_clk) begin
    if (!sweep_reset_n) begin
      sweep_active <= 1'b1;
      sweep_count <= '0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count == SWEEP_WIDTH'(SWEEP_HOLD_CYCLES - 1)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Interconnect
  logic                                    bs_in_ready_register;
  logic                                    bs_out_valid_register;
  logic                                    user_in_ready_register;
  logic                                    user_out_valid_register;
  logic                                    snapshot_ready_register;
  logic                                    ring_out_valid_register;

  logic                                    bs_open;
  logic                                    bs_closing_window;
  logic                                    bs_window_last;
  logic                                    bs_closed;
  logic                                    user_open;
  logic                                    user_closed;
  logic                                    draining;
  logic                                    running_uplink;
  logic                                    requested_uplink;
  logic                                    input_open;

  logic                                    bs_beat_valid;
  logic [1:0]                              bs_beat_index;
  logic [SAMPLE_BUS_WIDTH-1:0]             bs_beat_data;
  logic                                    bs_period_admitted;
  logic                                    bs_period_released;
  logic                                    bs_dropped;
  logic [1:0]                              bs_partial_periods;
  logic                                    user_beat_valid;
  logic [SAMPLE_BUS_WIDTH-1:0]             user_beat_data;
  logic                                    user_period_admitted;
  logic                                    user_period_released;
  logic                                    user_dropped;

  logic                                    admit_allowed_downlink;
  logic                                    admit_allowed_uplink;
  logic                                    drain_start;
  logic                                    step_request;
  logic                                    page;
  logic [REGISTER_WIDTH-1:0]               slot_index;
  logic                                    downlink_in_flight;
  logic                                    uplink_in_flight;

  logic [SLICES-1:0][SAMPLE_BUS_WIDTH-1:0] sample_data;
  logic [SLICES-1:0][LANES-1:0]            sample_load;
  logic [SLICES-1:0]                       slot_start;
  logic [SLICES-1:0]                       slot_uplink;
  logic [SLICES-1:0]                       slot_page;
  logic [SLICES-1:0]                       slot_zero;

  logic [SLICES-1:0][ENTRY_WIDTH-1:0]      coef_data;
  logic [SLICES-1:0][2:0]                  coef_tap;
  logic [SLICES-1:0]                       coef_page;
  logic [SLICES-1:0]                       coef_dl_enable;
  logic [SLICES-1:0][1:0]                  coef_dl_lane;
  logic [SLICES-1:0][1:0]                  coef_dl_stream;
  logic [SLICES-1:0]                       coef_ul_enable;
  logic [SLICES-1:0][1:0]                  coef_ul_lane;
  logic [SLICES-1:0][1:0]                  coef_ul_stream;

  logic [SLICES-1:0][LANES*RESULT_WIDTH-1:0] result_data;
  logic [SLICES-1:0]                       result_valid;
  logic [SLICES-1:0]                       result_uplink;
  logic [SLICES-1:0][SAMPLE_BUS_WIDTH-1:0] rounded_data;
  logic [SLICES-1:0]                       rounded_valid;
  logic [SLICES-1:0]                       rounded_uplink;
  logic [SLICES-1:0][COMPLEX_WIDTH-1:0]    user_results;

  logic [SLICES-1:0]                       slice_clock_enable;
  logic [SLICES-1:0]                       slice_reset_n;
  logic                                    north_clock;
  logic [SLICES-1:0]                       rounding_clock;
  logic                                    bs_buffer_clock;
  logic                                    user_buffer_clock;

  logic                                    set_start;
  logic [6:0]                              set_step;
  logic [2:0]                              set_log2;
  logic                                    snapshot_read_enable;
  logic [SNAPSHOT_ADDRESS_WIDTH-1:0]       snapshot_read_word;
  logic                                    snapshot_read_half;
  logic [MEMORY_WIDTH-1:0]                 a_data;
  logic [MEMORY_WIDTH-1:0]                 b_data;
  logic                                    snapshot_pending;
  logic                                    coefficients_active;
  logic                                    snapshot_error;
  logic                                    snapshot_underrun;
  logic                                    snapshot_busy;
  logic                                    tap_valid;
  logic [$clog2(SET_TAPS)-1:0]             tap_number;
  logic [ENTRY_WIDTH-1:0]                  tap_entry;
  logic                                    tap_page;
  logic                                    interpolator_busy;
  logic                                    interpolator_busy_next;
  logic                                    crossbar_busy;
  logic                                    crossbar_busy_next;
  logic                                    coefficient_busy;

  logic                                    access_write;
  logic [REGISTER_ADDRESS_WIDTH-1:0]       access_address;
  logic [REGISTER_WIDTH-1:0]               access_data;
  logic [REGISTER_WIDTH-1:0]               read_data;
  logic                                    shift_load;
  logic [4:0]                              shift_value;
  logic [2:0]                              interpolation_log2;

  // Ready and valid outputs fall with the reset pin. Each port group has a
  // release flop of its own beside its pins, cleared by the pin and set one
  // cycle after its unit's reset register, so no reset net crosses the die
  // to an output. The ready and valid registers are still in reset then, so
  // the extra cycle is never seen on the pins.
  // The synchronizer's output is ANDed in as well. A pin pulse shorter than
  // one cycle clears the release flop, but the unit's reset register only
  // asserts at the next edge, and without the AND the flop would set again
  // at that edge while the ready and valid registers still hold their old
  // values.
  reset_release #(.WIDTH(2)) u_reset_sync_bs_out (
    .clock               (core_clk),
    .reset_n_in          (core_rst_n),
    .reset_n_synchronized(core_reset_n & bs_port_reset_n),
    .data_in             ({bs_in_ready_register, bs_out_valid_register}),
    .data_out            ({bs_in_ready, bs_out_valid})
  );

  reset_release #(.WIDTH(2)) u_reset_sync_user_out (
    .clock               (core_clk),
    .reset_n_in          (core_rst_n),
    .reset_n_synchronized(core_reset_n & user_port_reset_n),
    .data_in             ({user_in_ready_register, user_out_valid_register}),
    .data_out            ({user_in_ready, user_out_valid})
  );

  reset_release #(.WIDTH(1)) u_reset_sync_snapshot_out (
    .clock               (core_clk),
    .reset_n_in          (core_rst_n),
    .reset_n_synchronized(core_reset_n & snapshot_store_reset_n),
    .data_in             (snapshot_ready_register),
    .data_out            (snapshot_ready)
  );

  reset_release #(.WIDTH(1)) u_reset_sync_ring_out (
    .clock               (ring_clk),
    .reset_n_in          (ring_rst_n),
    .reset_n_synchronized(ring_reset_n),
    .data_in             (ring_out_valid_register),
    .data_out            (ring_out_valid)
  );

  // Clock enables and slice resets
  clock_control u_clock_control (
    .core_clk          (core_clk),
    .core_reset_n      (clock_control_reset_n),
    .sweep_active      (sweep_active),
    .scan_en           (scan_en),
    .bs_beat_pending   (bs_beat_valid),
    .user_beat_pending (user_beat_valid),
    .drain_pending     (drain_start),
    .downlink_in_flight(downlink_in_flight),
    .uplink_in_flight  (uplink_in_flight),
    .interpolator_busy (interpolator_busy),
    .crossbar_busy     (crossbar_busy),
    .coefficient_busy  (coefficient_busy),
    .snapshot_busy     (snapshot_busy),
    .step_pending      (step_request),
    .set_pending       (set_start),
    .slice_clock_enable(slice_clock_enable),
    .slice_reset_n     (slice_reset_n),
    .north_clock       (north_clock),
    .rounding_clock    (rounding_clock),
    .bs_buffer_clock   (bs_buffer_clock),
    .user_buffer_clock (user_buffer_clock)
  );

  // Ports
  bs_port u_bs_port (
    .core_clk       (core_clk),
    .buffer_clock   (bs_buffer_clock),
    .reset          (!bs_port_reset_n),
    .in_data        (bs_in_data),
    .in_valid       (bs_in_valid),
    .in_ready       (bs_in_ready_register),
    .out_data       (bs_out_data),
    .out_valid      (bs_out_valid_register),
    .out_ready      (bs_out_ready),
    .input_open     (bs_open),
    .closing_window (bs_closing_window),
    .window_last    (bs_window_last),
    .admit_allowed  (admit_allowed_downlink),
    .input_closed   (bs_closed),
    .beat_valid     (bs_beat_valid),
    .beat_index     (bs_beat_index),
    .beat_data      (bs_beat_data),
    .period_admitted(bs_period_admitted),
    .dropped_event  (bs_dropped),
    .partial_events (bs_partial_periods),
    .result_data    (rounded_data),
    .result_valid   (rounded_valid[0]),
    .result_uplink  (rounded_uplink[0]),
    .period_released(bs_period_released)
  );

  for (genvar k = 0; k < SLICES; k++) begin : gen_user_result
    assign user_results[k] = rounded_data[k][COMPLEX_WIDTH-1:0];
  end

  user_port u_user_port (
    .core_clk       (core_clk),
    .buffer_clock   (user_buffer_clock),
    .reset          (!user_port_reset_n),
    .in_data        (user_in_data),
    .in_valid       (user_in_valid),
    .in_ready       (user_in_ready_register),
    .out_data       (user_out_data),
    .out_valid      (user_out_valid_register),
    .out_ready      (user_out_ready),
    .input_open     (user_open),
    .admit_allowed  (admit_allowed_uplink),
    .input_closed   (user_closed),
    .beat_valid     (user_beat_valid),
    .beat_data      (user_beat_data),
    .period_admitted(user_period_admitted),
    .dropped_event  (user_dropped),
    .result_data    (user_results),
    .result_valid   (rounded_valid[SLICES-1]),
    .result_uplink  (rounded_uplink[SLICES-1]),
    .period_released(user_period_released)
  );

  // Direction and admission
  direction_control u_direction_control (
    .core_clk         (core_clk),
    .reset            (!direction_reset_n),
    .sweep_active     (sweep_active),
    .tdd_strobe       (tdd_strobe),
    .tdd_uplink       (tdd_uplink),
    .bs_ready         (bs_in_ready_register),
    .bs_closed        (bs_closed),
    .user_closed      (user_closed),
    .bs_open          (bs_open),
    .bs_closing_window(bs_closing_window),
    .bs_window_last   (bs_window_last),
    .user_open        (user_open),
    .drain_start      (drain_start),
    .draining         (draining),
    .running_uplink   (running_uplink),
    .requested_uplink (requested_uplink),
    .input_open       (input_open)
  );

  period_scheduler u_period_scheduler (
    .core_clk              (core_clk),
    .reset                 (!scheduler_reset_n),
    .sweep_active          (sweep_active),
    .bs_beat_valid         (bs_beat_valid),
    .bs_beat_index         (bs_beat_index),
    .bs_beat_data          (bs_beat_data),
    .bs_period_admitted    (bs_period_admitted),
    .user_beat_valid       (user_beat_valid),
    .user_beat_data        (user_beat_data),
    .user_period_admitted  (user_period_admitted),
    .running_uplink        (running_uplink),
    .draining              (draining),
    .bs_period_released    (bs_period_released),
    .user_period_released  (user_period_released),
    .admit_allowed_downlink(admit_allowed_downlink),
    .admit_allowed_uplink  (admit_allowed_uplink),
    .set_started           (set_start),
    .drain_start           (drain_start),
    .step_request          (step_request),
    .page                  (page),
    .slot_index            (slot_index),
    .downlink_in_flight    (downlink_in_flight),
    .uplink_in_flight      (uplink_in_flight),
    .sample_data           (sample_data),
    .sample_load           (sample_load),
    .slot_start            (slot_start),
    .slot_uplink           (slot_uplink),
    .slot_page             (slot_page),
    .slot_zero             (slot_zero)
  );

  // Slice 0
  emulator_slice u_slice0 (
    .core_clk      (core_clk),
    .clock_enable  (slice_clock_enable[0]),
    .reset_n       (slice_reset_n[0]),
    .sample_data   (sample_data[0]),
    .sample_load   (sample_load[0]),
    .slot_start    (slot_start[0]),
    .slot_uplink   (slot_uplink[0]),
    .slot_page     (slot_page[0]),
    .slot_zero     (slot_zero[0]),
    .coef_data     (coef_data[0]),
    .coef_tap      (coef_tap[0]),
    .coef_page     (coef_page[0]),
    .coef_dl_enable(coef_dl_enable[0]),
    .coef_dl_lane  (coef_dl_lane[0]),
    .coef_dl_stream(coef_dl_stream[0]),
    .coef_ul_enable(coef_ul_enable[0]),
    .coef_ul_lane  (coef_ul_lane[0]),
    .coef_ul_stream(coef_ul_stream[0]),
    .result_data   (result_data[0]),
    .result_valid  (result_valid[0]),
    .result_uplink (result_uplink[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  output_rounding u_rounding0 (
    .core_clk      (core_clk),
    .clock         (rounding_clock[0]),
    .reset         (!rounding_reset_n[0]),
    .shift_load    (shift_load),
    .shift_value   (shift_value),
    .result_data   (result_data[0]),
    .result_valid  (result_valid[0]),
    .result_uplink (result_uplink[0]),
    .rounded_data  (rounded_data[0]),
    .rounded_valid (rounded_valid[0]),
    .rounded_uplink(rounded_uplink[0])
  );

  // Slice 1
  emulator_slice u_slice1 (
    .core_clk      (core_clk),
    .clock_enable  (slice_clock_enable[1]),
    .reset_n       (slice_reset_n[1]),
    .sample_data   (sample_data[1]),
    .sample_load   (sample_load[1]),
    .slot_start    (slot_start[1]),
    .slot_uplink   (slot_uplink[1]),
    .slot_page     (slot_page[1]),
    .slot_zero     (slot_zero[1]),
    .coef_data     (coef_data[1]),
    .coef_tap      (coef_tap[1]),
    .coef_page     (coef_page[1]),
    .coef_dl_enable(coef_dl_enable[1]),
    .coef_dl_lane  (coef_dl_lane[1]),
    .coef_dl_stream(coef_dl_stream[1]),
    .coef_ul_enable(coef_ul_enable[1]),
    .coef_ul_lane  (coef_ul_lane[1]),
    .coef_ul_stream(coef_ul_stream[1]),
    .result_data   (result_data[1]),
    .result_valid  (result_valid[1]),
    .result_uplink (result_uplink[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  output_rounding u_rounding1 (
    .core_clk      (core_clk),
    .clock         (rounding_clock[1]),
    .reset         (!rounding_reset_n[1]),
    .shift_load    (shift_load),
    .shift_value   (shift_value),
    .result_data   (result_data[1]),
    .result_valid  (result_valid[1]),
    .result_uplink (result_uplink[1]),
    .rounded_data  (rounded_data[1]),
    .rounded_valid (rounded_valid[1]),
    .rounded_uplink(rounded_uplink[1])
  );

  // Slice 2
  emulator_slice u_slice2 (
    .core_clk      (core_clk),
    .clock_enable  (slice_clock_enable[2]),
    .reset_n       (slice_reset_n[2]),
    .sample_data   (sample_data[2]),
    .sample_load   (sample_load[2]),
    .slot_start    (slot_start[2]),
    .slot_uplink   (slot_uplink[2]),
    .slot_page     (slot_page[2]),
    .slot_zero     (slot_zero[2]),
    .coef_data     (coef_data[2]),
    .coef_tap      (coef_tap[2]),
    .coef_page     (coef_page[2]),
    .coef_dl_enable(coef_dl_enable[2]),
    .coef_dl_lane  (coef_dl_lane[2]),
    .coef_dl_stream(coef_dl_stream[2]),
    .coef_ul_enable(coef_ul_enable[2]),
    .coef_ul_lane  (coef_ul_lane[2]),
    .coef_ul_stream(coef_ul_stream[2]),
    .result_data   (result_data[2]),
    .result_valid  (result_valid[2]),
    .result_uplink (result_uplink[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  output_rounding u_rounding2 (
    .core_clk      (core_clk),
    .clock         (rounding_clock[2]),
    .reset         (!rounding_reset_n[2]),
    .shift_load    (shift_load),
    .shift_value   (shift_value),
    .result_data   (result_data[2]),
    .result_valid  (result_valid[2]),
    .result_uplink (result_uplink[2]),
    .rounded_data  (rounded_data[2]),
    .rounded_valid (rounded_valid[2]),
    .rounded_uplink(rounded_uplink[2])
  );

  // Slice 3
  emulator_slice u_slice3 (
    .core_clk      (core_clk),
    .clock_enable  (slice_clock_enable[3]),
    .reset_n       (slice_reset_n[3]),
    .sample_data   (sample_data[3]),
    .sample_load   (sample_load[3]),
    .slot_start    (slot_start[3]),
    .slot_uplink   (slot_uplink[3]),
    .slot_page     (slot_page[3]),
    .slot_zero     (slot_zero[3]),
    .coef_data     (coef_data[3]),
    .coef_tap      (coef_tap[3]),
    .coef_page     (coef_page[3]),
    .coef_dl_enable(coef_dl_enable[3]),
    .coef_dl_lane  (coef_dl_lane[3]),
    .coef_dl_stream(coef_dl_stream[3]),
    .coef_ul_enable(coef_ul_enable[3]),
    .coef_ul_lane  (coef_ul_lane[3]),
    .coef_ul_stream(coef_ul_stream[3]),
    .result_data   (result_data[3]),
    .result_valid  (result_valid[3]),
    .result_uplink (result_uplink[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  output_rounding u_rounding3 (
    .core_clk      (core_clk),
    .clock         (rounding_clock[3]),
    .reset         (!rounding_reset_n[3]),
    .shift_load    (shift_load),
    .shift_value   (shift_value),
    .result_data   (result_data[3]),
    .result_valid  (result_valid[3]),
    .result_uplink (result_uplink[3]),
    .rounded_data  (rounded_data[3]),
    .rounded_valid (rounded_valid[3]),
    .rounded_uplink(rounded_uplink[3])
  );

  // All slices deliver the results of a slot in the same cycle. Each port
  // takes the flags of the rounding unit nearest its column, slice 0 for the
  // BS port and slice 3 for the user port.
  logic unused_rounded_flags;

  assign unused_rounded_flags = ^{rounded_valid[SLICES-2:1], rounded_uplink[SLICES-2:1]};

  // Coefficient updates
  snapshot_store u_snapshot_store (
    .core_clk          (core_clk),
    .north_clock       (north_clock),
    .reset             (!snapshot_store_reset_n),
    .sweep_active      (sweep_active),
    .snapshot_data     (snapshot_data),
    .snapshot_valid    (snapshot_valid),
    .snapshot_last     (snapshot_last),
    .snapshot_ready    (snapshot_ready_register),
    .step_request      (step_request),
    .interpolation_log2(interpolation_log2),
    .set_start         (set_start),
    .set_step          (set_step),
    .set_log2          (set_log2),
    .read_enable       (snapshot_read_enable),
    .read_word         (snapshot_read_word),
    .read_half         (snapshot_read_half),
    .a_data            (a_data),
    .b_data            (b_data),
    .pending           (snapshot_pending),
    .active            (coefficients_active),
    .error_event       (snapshot_error),
    .underrun_event    (snapshot_underrun),
    .write_busy        (snapshot_busy)
  );

  interpolator u_interpolator (
    .clock      (north_clock),
    .reset      (!interpolator_reset_n),
    .set_start  (set_start),
    .set_step   (set_step),
    .set_log2   (set_log2),
    .write_page (!page),
    .read_enable(snapshot_read_enable),
    .read_word  (snapshot_read_word),
    .read_half  (snapshot_read_half),
    .a_data     (a_data),
    .b_data     (b_data),
    .tap_valid  (tap_valid),
    .tap_number (tap_number),
    .tap_entry  (tap_entry),
    .tap_page   (tap_page),
    .busy       (interpolator_busy),
    .busy_next  (interpolator_busy_next)
  );

  coefficient_crossbar u_coefficient_crossbar (
    .clock         (north_clock),
    .reset         (!crossbar_reset_n),
    .tap_valid     (tap_valid),
    .tap_number    (tap_number),
    .tap_entry     (tap_entry),
    .tap_page      (tap_page),
    .coef_data     (coef_data),
    .coef_tap      (coef_tap),
    .coef_page     (coef_page),
    .coef_dl_enable(coef_dl_enable),
    .coef_dl_lane  (coef_dl_lane),
    .coef_dl_stream(coef_dl_stream),
    .coef_ul_enable(coef_ul_enable),
    .coef_ul_lane  (coef_ul_lane),
    .coef_ul_stream(coef_ul_stream),
    .busy          (crossbar_busy),
    .busy_next     (crossbar_busy_next)
  );

  // Coefficient need of the slices
  // We register the OR of the two units' next busy values on core_clk, so the
  // flag equals interpolator_busy | crossbar_busy in every cycle and the slice
  // enables see one register instead of two north flags. The units run on the
  // gated north clock, but both next values are low whenever that gate is
  // closed, so the free-running register cannot get ahead of them.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!interpolator_reset_n) begin
      coefficient_busy <= 1'b0;
    end else begin
      coefficient_busy <= interpolator_busy_next | crossbar_busy_next;
    end
  end

  // Registers and the ring
  register_file u_register_file (
    .core_clk           (core_clk),
    .reset              (!register_file_reset_n),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .read_data          (read_data),
    .bs_dropped         (bs_dropped),
    .user_dropped       (user_dropped),
    .partial_periods    (bs_partial_periods),
    .snapshot_error     (snapshot_error),
    .snapshot_underrun  (snapshot_underrun),
    .running_uplink     (running_uplink),
    .requested_uplink   (requested_uplink),
    .draining           (draining),
    .input_open         (input_open),
    .sweep_active       (sweep_active),
    .coefficients_active(coefficients_active),
    .snapshot_pending   (snapshot_pending),
    .slot_index         (slot_index),
    .shift_load         (shift_load),
    .shift_value        (shift_value),
    .interpolation_log2 (interpolation_log2)
  );

  register_ring u_register_ring (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid_register),
    .core_clk      (core_clk),
    .core_reset    (!ring_core_reset_n),
    .core_held     (sweep_active),
    .access_write  (access_write),
    .access_address(access_address),
    .access_data   (access_data),
    .read_data     (read_data)
  );

  // Scan. Ports 16 to 19 carry the top's own chains, stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[CORE_SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS];
  assign scan_out[CORE_SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule

// Reset gate for a group of ready and valid outputs, placed beside its pins
module reset_release #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n_in,
  input  logic             reset_n_synchronized,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic released;

  // Keep stops synthesis from merging the flops of different groups. The
  // flop asserts with the pin and takes its unit's reset register as D, so
  // it is a further synchronizer stage and must stay out of the scan chains.
  (* keep *)
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      released <= 1'b0;
    end else begin
      released <= reset_n_synchronized;
    end
  end

  assign data_out = data_in & {WIDTH{released}};

endmodule
