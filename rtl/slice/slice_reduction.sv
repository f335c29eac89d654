// In DL the four lane accumulators are summed in two register stages, I and
// Q apart, and the sum leaves in lane 0's field with the other fields zero. In
// UL the lane results pass through the same two stages unchanged. The second
// stage is the result register at the output pins and holds until the next
// result.
module slice_reduction
  import emulator_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset_n,

  input  logic [LANES-1:0][RESULT_WIDTH-1:0] lane_result,
  input  logic                               reduction_load,
  input  logic                               reduction_uplink,

  output logic [LANES*RESULT_WIDTH-1:0]      result_data,
  output logic                               result_valid,
  output logic                               result_uplink
);

  function automatic logic [RESULT_WIDTH-1:0] complex_sum(
    input logic [RESULT_WIDTH-1:0] first,
    input logic [RESULT_WIDTH-1:0] second
  );
    logic [ACCUMULATOR_WIDTH-1:0] sum_i;
    logic [ACCUMULATOR_WIDTH-1:0] sum_q;
    sum_i = first[ACCUMULATOR_WIDTH-1:0] + second[ACCUMULATOR_WIDTH-1:0];
    sum_q = first[RESULT_WIDTH-1:ACCUMULATOR_WIDTH] + second[RESULT_WIDTH-1:ACCUMULATOR_WIDTH];
    return {sum_q, sum_i};
  endfunction

  // Stage 1, pair sums
  logic [LANES-1:0][RESULT_WIDTH-1:0] partial;
  logic                               partial_valid;
  logic                               partial_uplink;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_uplink <= 1'b0;
    end else begin
      partial_valid <= reduction_load;
      if (reduction_load) begin
        partial_uplink <= reduction_uplink;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reduction_load) begin
      partial[0] <= reduction_uplink ? lane_result[0] : complex_sum(lane_result[0], lane_result[1]);
      partial[1] <= lane_result[1];
      partial[2] <= reduction_uplink ? lane_result[2] : complex_sum(lane_result[2], lane_result[3]);
      partial[3] <= lane_result[3];
    end
  end

  // Stage 2, result register
  logic [LANES-1:0][RESULT_WIDTH-1:0] result;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_uplink <= 1'b0;
    end else begin
      result_valid <= partial_valid;
      if (partial_valid) begin
        result_uplink <= partial_uplink;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (partial_valid) begin
      result[0] <= partial_uplink ? partial[0] : complex_sum(partial[0], partial[2]);
      result[LANES-1:1] <= partial_uplink ? partial[LANES-1:1] : '0;
    end
  end

  assign result_data = result;

endmodule
