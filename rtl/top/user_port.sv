// User port in the east column. A user period is one beat with index 0, and
// each accepted beat either completes a period and is admitted in its
// transfer cycle or is dropped. Downlink results wait in a buffer of two
// periods, and an empty buffer passes a result straight to the output register.
module user_port
  import emulator_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  buffer_clock,
  input  logic                                  reset,

  // Input beats
  input  logic [BEAT_WIDTH-1:0]                 in_data,
  input  logic                                  in_valid,
  output logic                                  in_ready,

  // Output beats
  output logic [BEAT_WIDTH-1:0]                 out_data,
  output logic                                  out_valid,
  input  logic                                  out_ready,

  // Direction and admission
  input  logic                                  input_open,
  input  logic                                  admit_allowed,
  output logic                                  input_closed,

  // Stored beat, valid in the cycle after its transfer
  output logic                                  beat_valid,
  output logic [SAMPLE_BUS_WIDTH-1:0]           beat_data,
  output logic                                  period_admitted,

  // Counter events
  output logic                                  dropped_event,

  // Downlink results, one user sample from each slice
  input  logic [SLICES-1:0][COMPLEX_WIDTH-1:0]  result_data,
  input  logic                                  result_valid,
  input  logic                                  result_uplink,
  output logic                                  period_released
);

  localparam int INDEX_BIT = SAMPLE_BUS_WIDTH;

  logic unused_in_bits;
  logic transfer;
  logic complete;
  logic ready_next;

  assign unused_in_bits = ^in_data[BEAT_WIDTH-1:INDEX_BIT];

  // Beat sequencing
  assign transfer = in_valid & in_ready;
  assign complete = transfer & (in_data[INDEX_BIT +: 2] == 2'd0);
  assign ready_next = input_open & admit_allowed & !complete & !period_admitted;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      in_ready <= 1'b0;
      beat_valid <= 1'b0;
      period_admitted <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      in_ready <= ready_next;
      beat_valid <= complete;
      period_admitted <= complete;
      dropped_event <= transfer & !complete;
    end
  end

  // Port register
  always_ff @(posedge core_clk) begin
    if (complete) begin
      beat_data <= in_data[SAMPLE_BUS_WIDTH-1:0];
    end
  end

  assign input_closed = !in_ready;

  // Result buffer
  logic [SAMPLE_BUS_WIDTH-1:0] entry [OUTPUT_PERIODS];
  logic                        write_pointer;
  logic                        read_pointer;
  logic [1:0]                  entry_count;
  logic                        incoming;
  logic                        load_allowed;
  logic                        from_buffer;
  logic                        bypass;
  logic                        stored;
  logic [SAMPLE_BUS_WIDTH-1:0] out_samples;
  logic                        out_loaded;

  assign incoming = result_valid & !result_uplink;
  assign load_allowed = !out_valid | out_ready;
  assign from_buffer = load_allowed & (entry_count != 2'd0);
  assign bypass = load_allowed & (entry_count == 2'd0) & incoming;
  assign stored = incoming & !bypass;

  always_ff @(posedge buffer_clock) begin
    if (stored) begin
      entry[write_pointer] <= result_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= 2'd0;
      period_released <= 1'b0;
    end else begin
      if (stored) begin
        write_pointer <= !write_pointer;
      end
      if (from_buffer) begin
        read_pointer <= !read_pointer;
      end
      entry_count <= entry_count + 2'(stored) - 2'(from_buffer);
      period_released <= from_buffer | bypass;
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      out_loaded <= 1'b0;
    end else if (load_allowed) begin
      out_loaded <= from_buffer | bypass;
    end
  end

  // The data register loads whenever the beat moves on, and out_ready only
  // drives the enable. A load with nothing to send leaves valid low.
  always_ff @(posedge core_clk) begin
    if (load_allowed) begin
      if (entry_count != 2'd0) begin
        out_samples <= entry[read_pointer];
      end else begin
        out_samples <= result_data;
      end
    end
  end

  assign out_valid = out_loaded;
  assign out_data = {{(BEAT_WIDTH-SAMPLE_BUS_WIDTH){1'b0}}, out_samples};

endmodule
