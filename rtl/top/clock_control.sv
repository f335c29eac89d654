// Clock enables and resets for the slices and the top's gated branches. Every
// enable is a register set one cycle ahead from the need flags, held for 8
// cycles after the last need, and forced on through the reset, the sweep and
// the 8 cycles after it so that synchronous resets reach gated flops. Each
// need flag is a register of the unit it comes from and is combined only
// here, because some of them cross the die. The slice branch takes the two
// north coefficient flags as one register (coefficient_busy), so none of its
// gates has north inputs. The slice enable and reset registers are kept one
// per slice.
module clock_control
  import emulator_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_reset_n,
  input  logic              sweep_active,
  input  logic              scan_en,

  // Needs, each a register of its unit
  input  logic              bs_beat_pending,
  input  logic              user_beat_pending,
  input  logic              drain_pending,
  input  logic              downlink_in_flight,
  input  logic              uplink_in_flight,
  input  logic              interpolator_busy,
  input  logic              crossbar_busy,
  input  logic              coefficient_busy,
  input  logic              snapshot_busy,
  input  logic              step_pending,
  input  logic              set_pending,

  // Slices
  output logic [SLICES-1:0] slice_clock_enable,
  output logic [SLICES-1:0] slice_reset_n,

  // Top branches
  output logic              north_clock,
  output logic [SLICES-1:0] rounding_clock,
  output logic              bs_buffer_clock,
  output logic              user_buffer_clock
);

  localparam int HOLD_CYCLES = 8;
  localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

  typedef enum int {
    BRANCH_SLICE,
    BRANCH_ROUNDING,
    BRANCH_NORTH,
    BRANCH_BS_BUFFER,
    BRANCH_USER_BUFFER,
    BRANCHES
  } branch_t;

  logic                  reset;
  logic                  in_flight;
  logic [BRANCHES-1:0]   need;
  logic [BRANCHES-1:0]   enable_next;
  logic [HOLD_WIDTH-1:0] hold [BRANCHES];
  logic                  north_enable;
  logic                  bs_buffer_enable;
  logic                  user_buffer_enable;
  logic [SLICES-1:0]     rounding_enable;

  assign reset = !core_reset_n;
  assign in_flight = downlink_in_flight | uplink_in_flight;

  // Needs per branch
  assign need[BRANCH_SLICE] = bs_beat_pending | user_beat_pending | drain_pending | in_flight |
                              coefficient_busy;
  assign need[BRANCH_ROUNDING] = in_flight;
  assign need[BRANCH_NORTH] = snapshot_busy | step_pending | set_pending | interpolator_busy |
                              crossbar_busy;
  assign need[BRANCH_BS_BUFFER] = uplink_in_flight;
  assign need[BRANCH_USER_BUFFER] = downlink_in_flight;

  // Hold counters
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : gen_hold
    always_ff @(posedge core_clk) begin
      if (reset | sweep_active | need[branch]) begin
        hold[branch] <= HOLD_WIDTH'(HOLD_CYCLES);
      end else if (hold[branch] != '0) begin
        hold[branch] <= hold[branch] - 1'b1;
      end
    end

    assign enable_next[branch] = sweep_active | need[branch] | (hold[branch] != '0);
  end

  // Enable registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      north_enable <= 1'b1;
      bs_buffer_enable <= 1'b1;
      user_buffer_enable <= 1'b1;
    end else begin
      north_enable <= enable_next[BRANCH_NORTH];
      bs_buffer_enable <= enable_next[BRANCH_BS_BUFFER];
      user_buffer_enable <= enable_next[BRANCH_USER_BUFFER];
    end
  end

  // One enable and one reset register beside each slice, and one enable
  // beside each rounding unit, kept apart in synthesis
  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (reset) begin
        slice_clock_enable[k] <= 1'b1;
        rounding_enable[k] <= 1'b1;
      end else begin
        slice_clock_enable[k] <= enable_next[BRANCH_SLICE];
        rounding_enable[k] <= enable_next[BRANCH_ROUNDING];
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_reset_n[k] <= core_reset_n;
    end
  end

  // Clock gates
  clock_gate u_clock_gate_north (
    .clock      (core_clk),
    .enable     (north_enable),
    .test_enable(scan_en),
    .gated_clock(north_clock)
  );

  clock_gate u_clock_gate_bs_buffer (
    .clock      (core_clk),
    .enable     (bs_buffer_enable),
    .test_enable(scan_en),
    .gated_clock(bs_buffer_clock)
  );

  clock_gate u_clock_gate_user_buffer (
    .clock      (core_clk),
    .enable     (user_buffer_enable),
    .test_enable(scan_en),
    .gated_clock(user_buffer_clock)
  );

  clock_gate u_clock_gate_rounding0 (
    .clock      (core_clk),
    .enable     (rounding_enable[0]),
    .test_enable(scan_en),
    .gated_clock(rounding_clock[0])
  );

  clock_gate u_clock_gate_rounding1 (
    .clock      (core_clk),
    .enable     (rounding_enable[1]),
    .test_enable(scan_en),
    .gated_clock(rounding_clock[1])
  );

  clock_gate u_clock_gate_rounding2 (
    .clock      (core_clk),
    .enable     (rounding_enable[2]),
    .test_enable(scan_en),
    .gated_clock(rounding_clock[2])
  );

  clock_gate u_clock_gate_rounding3 (
    .clock      (core_clk),
    .enable     (rounding_enable[3]),
    .test_enable(scan_en),
    .gated_clock(rounding_clock[3])
  );

endmodule
