// Output rounding beside one slice. All four lane results of the slice are
// rounded as sat12((a + h) >>> s) over two register stages. The first (E42)
// takes the shifted window and the overflow test straight from the slice pins,
// and the second (E43) adds the round bit and saturates, so the rounded samples
// leave on bare wires for the ports at the die edges.
module output_rounding
  import emulator_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             clock,
  input  logic                             reset,

  // Shift, written together with CONTROL
  input  logic                             shift_load,
  input  logic [4:0]                       shift_value,

  // Slice results
  input  logic [LANES*RESULT_WIDTH-1:0]    result_data,
  input  logic                             result_valid,
  input  logic                             result_uplink,

  // Rounded samples, lane l in bits 24l+23:24l
  output logic [SAMPLE_BUS_WIDTH-1:0]      rounded_data,
  output logic                             rounded_valid,
  output logic                             rounded_uplink
);

  localparam int HIGH_BITS = ACCUMULATOR_WIDTH - SAMPLE_WIDTH + 1;
  localparam logic [SAMPLE_WIDTH-1:0] MAXIMUM = {1'b0, {(SAMPLE_WIDTH-1){1'b1}}};
  localparam logic [SAMPLE_WIDTH-1:0] MINIMUM = {1'b1, {(SAMPLE_WIDTH-1){1'b0}}};

  // The shift copy runs on the free clock because a CONTROL write can come
  // while the rounding clock is off. Each unit keeps its own copy beside its
  // shifter, so keep stops synthesis from merging the four.
  logic [4:0] shift;

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (shift_load) begin
      shift <= shift_value;
    end
  end

  // Bits 31:s+11 of a must all equal the sign for a >>> s to fit twelve bits.
  logic [HIGH_BITS-1:0] high_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < HIGH_BITS; bit_index++) begin
      high_mask[bit_index] = bit_index >= int'(shift);
    end
  end

  // Shifting 2a by s leaves a >>> s above the round bit, and one shifter
  // serves both.
  typedef struct packed {
    logic                    overflow;
    logic                    negative;
    logic [SAMPLE_WIDTH:0]   window;
  } shifted_t;

  function automatic shifted_t shift_value_down(input logic [ACCUMULATOR_WIDTH-1:0] value);
    shifted_t                   shifted;
    logic [ACCUMULATOR_WIDTH:0] doubled;
    doubled = {value, 1'b0};
    shifted.window = (SAMPLE_WIDTH + 1)'($signed(doubled) >>> shift);
    shifted.negative = value[ACCUMULATOR_WIDTH-1];
    shifted.overflow = |((value[ACCUMULATOR_WIDTH-1:SAMPLE_WIDTH-1] ^
                          {HIGH_BITS{value[ACCUMULATOR_WIDTH-1]}}) & high_mask);
    return shifted;
  endfunction

  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input shifted_t shifted);
    logic [SAMPLE_WIDTH-1:0] sum;
    logic [SAMPLE_WIDTH-1:0] result;
    sum = shifted.window[SAMPLE_WIDTH:1] + SAMPLE_WIDTH'(shifted.window[0]);
    if (shifted.overflow) begin
      result = shifted.negative ? MINIMUM : MAXIMUM;
    end else if (!shifted.window[SAMPLE_WIDTH] & sum[SAMPLE_WIDTH-1]) begin
      result = MAXIMUM;
    end else begin
      result = sum;
    end
    return result;
  endfunction

  // Valid and direction
  logic stage_valid;
  logic stage_uplink;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      stage_valid <= result_valid;
      rounded_valid <= stage_valid;
    end
  end

  always_ff @(posedge clock) begin
    stage_uplink <= result_uplink;
    rounded_uplink <= stage_uplink;
  end

  // Both stages simply load on each gated edge, because the slice holds its
  // result until the next one and the ports take the samples only with valid.
  shifted_t [2*LANES-1:0] stage;

  always_ff @(posedge clock) begin
    for (int part = 0; part < 2 * LANES; part++) begin
      stage[part] <= shift_value_down(result_data[part*ACCUMULATOR_WIDTH +: ACCUMULATOR_WIDTH]);
      rounded_data[part*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= saturate(stage[part]);
    end
  end

endmodule
