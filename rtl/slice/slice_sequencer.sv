// The sequencer runs the 35-cycle slot for all four lanes at once and the
// zero sweep after reset. Cycle 0 of a slot writes the staged samples at the
// write pointer and reads the coefficient word of MAC 0, cycles 1 to 32 read
// the delay line for MAC 0 to 31 while the coefficient of the next MAC is read,
// and the pointer advances after the last read. The slot's direction travels
// with the MAC control down to the reduction, so a slot that starts while the
// one before is still accumulating never takes the newer token.
module slice_sequencer
  import emulator_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,

  // Slot start and token, as captured at the pins
  input  logic                                 slot_start,
  input  logic                                 slot_uplink,
  input  logic                                 slot_page,
  input  logic                                 slot_zero,

  // Delay lines
  output logic [DELAY_ADDRESS_WIDTH-1:0]       write_pointer,
  output logic                                 delay_write,
  output logic                                 write_samples,
  output logic [1:0]                           delay_enable,
  output logic                                 delay_select_downlink,
  output logic                                 delay_select_uplink,
  output logic [STREAMS-1:0]                   stream_select,

  // Coefficient banks
  output logic                                 coefficient_read_enable,
  output logic [COEFFICIENT_ADDRESS_WIDTH-1:0] coefficient_read_address,
  output logic                                 coefficient_sweep,

  // Accumulators and reduction
  output logic                                 accumulate_enable,
  output logic                                 accumulate_first,
  output logic                                 reduction_load,
  output logic                                 reduction_uplink
);

  localparam int MAC_INDEX_WIDTH = COEFFICIENT_ADDRESS_WIDTH - 1;
  localparam int STREAM_INDEX_WIDTH = 2;

  // Stream select, two multiplier stages, accumulate
  localparam int MAC_STAGES = 4;

  // Zero sweep
  // The write pointer doubles as the sweep address. It runs through all 256
  // words and wraps to 0, where the first slot then writes.
  logic sweep_active;
  logic sweep_write;
  logic slot_begin;
  logic pointer_advance;

  // A slot start that falls into the sweep is dropped, because the sweep
  // owns the memory ports until it ends.
  assign sweep_write = sweep_active & reset_n;
  assign slot_begin = slot_start & !sweep_active;
  assign coefficient_sweep = sweep_write & (write_pointer < DELAY_ADDRESS_WIDTH'(2 ** COEFFICIENT_ADDRESS_WIDTH));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
    end else if (write_pointer == DELAY_ADDRESS_WIDTH'(DELAY_DEPTH - 1)) begin
      sweep_active <= 1'b0;
    end
  end

  // Write pointer
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (sweep_active || pointer_advance) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Delay-line write in cycle 0
  assign delay_write = slot_begin | sweep_write;
  assign write_samples = slot_begin & !slot_zero;

  // Coefficient reads, MAC k in cycle k
  logic                       coefficient_busy;
  logic [MAC_INDEX_WIDTH-1:0] coefficient_index;
  logic                       coefficient_last;

  assign coefficient_read_enable = slot_begin | coefficient_busy;
  assign coefficient_read_address = {slot_page, coefficient_index};
  assign coefficient_last = coefficient_index == MAC_INDEX_WIDTH'(MACS_PER_SLOT - 1);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      coefficient_busy <= 1'b0;
      coefficient_index <= '0;
    end else if (coefficient_read_enable) begin
      coefficient_busy <= !coefficient_last;
      coefficient_index <= coefficient_index + 1'b1;
    end
  end

  // Delay-line reads, MAC k in cycle k + 1
  logic                          delay_read;
  logic                          delay_first;
  logic                          delay_last;
  logic [1:0]                    read_enable;
  logic [STREAM_INDEX_WIDTH-1:0] delay_stream;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      delay_read <= 1'b0;
      delay_first <= 1'b0;
      delay_last <= 1'b0;
      read_enable <= '0;
      delay_select_downlink <= 1'b0;
      delay_select_uplink <= 1'b0;
      delay_stream <= '0;
    end else begin
      delay_read <= coefficient_read_enable;
      delay_first <= slot_begin;
      delay_last <= coefficient_read_enable & coefficient_last;
      read_enable[0] <= coefficient_read_enable & !coefficient_index[MAC_INDEX_WIDTH-1];
      read_enable[1] <= coefficient_read_enable & coefficient_index[MAC_INDEX_WIDTH-1];
      delay_select_downlink <= coefficient_read_enable & !slot_uplink;
      delay_select_uplink <= coefficient_read_enable & slot_uplink;
      delay_stream <= coefficient_index[MAC_INDEX_WIDTH-1:MAC_INDEX_WIDTH-STREAM_INDEX_WIDTH];
    end
  end

  assign pointer_advance = delay_last;
  assign delay_enable = read_enable | {2{delay_write}};

  // Stream select, one-hot and all zero without a read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stream_select <= '0;
    end else begin
      stream_select <= {STREAMS{delay_read}} & (STREAMS'(1) << delay_stream);
    end
  end

  // MAC control pipeline
  logic [MAC_STAGES-1:0] pipeline_valid;
  logic [MAC_STAGES-1:0] pipeline_first;
  logic [MAC_STAGES-1:0] pipeline_last;
  logic [MAC_STAGES-1:0] pipeline_uplink;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pipeline_valid <= '0;
      pipeline_first <= '0;
      pipeline_last <= '0;
      pipeline_uplink <= '0;
    end else begin
      pipeline_valid <= {pipeline_valid[MAC_STAGES-2:0], delay_read};
      pipeline_first <= {pipeline_first[MAC_STAGES-2:0], delay_first};
      pipeline_last <= {pipeline_last[MAC_STAGES-2:0], delay_last};
      pipeline_uplink <= {pipeline_uplink[MAC_STAGES-2:0], delay_select_uplink};
    end
  end

  assign accumulate_enable = pipeline_valid[MAC_STAGES-1];
  assign accumulate_first = pipeline_first[MAC_STAGES-1];

  // Reduction after the last accumulation
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reduction_load <= 1'b0;
      reduction_uplink <= 1'b0;
    end else begin
      reduction_load <= pipeline_valid[MAC_STAGES-1] & pipeline_last[MAC_STAGES-1];
      reduction_uplink <= pipeline_uplink[MAC_STAGES-1];
    end
  end

endmodule
