// User port in the east column. A user period is one beat with index 0, and
// each accepted beat either completes a period and is admitted in its
// transfer cycle or is dropped. Downlink results wait in a buffer of two
// periods, and an empty buffer passes a result straight to a two-beat output
// stage at the pins, which is the only logic that out_ready reaches.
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
  localparam int SAMPLES = SAMPLE_BUS_WIDTH / COMPLEX_WIDTH;

  logic unused_in_bits;
  (* keep *) logic first_beat;
  (* keep *) logic ready_base;
  logic transfer;
  logic complete;
  logic ready_next;

  assign unused_in_bits = ^in_data[BEAT_WIDTH-1:INDEX_BIT];

  // Ready for the next edge
  // The in_valid pin arrives late, so it is combined last, after the terms
  // that come from registers. Keep holds the two terms as nets, because
  // synthesis otherwise folds in_valid into complete and puts it at the start
  // of the ready cone.
  assign first_beat = in_ready & (in_data[INDEX_BIT +: 2] == 2'd0);
  assign ready_base = input_open & admit_allowed & !period_admitted;
  assign ready_next = ready_base & !(in_valid & first_beat);

  // Beat sequencing
  assign transfer = in_valid & in_ready;
  assign complete = transfer & (in_data[INDEX_BIT +: 2] == 2'd0);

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

  // Port register. It loads on every edge, and beat_valid marks a stored
  // beat, so that the late in_valid drives no enable along the column.
  always_ff @(posedge core_clk) begin
    beat_data <= in_data[SAMPLE_BUS_WIDTH-1:0];
  end

  assign input_closed = !in_ready;

  // Result buffer
  logic [SAMPLE_BUS_WIDTH-1:0] entry [OUTPUT_PERIODS];
  logic                        write_pointer;
  logic                        read_pointer;
  logic [1:0]                  entry_count;
  logic                        incoming;
  logic                        from_buffer;
  logic                        bypass;
  logic                        stored;
  logic                        push;
  logic [SAMPLE_BUS_WIDTH-1:0] push_samples;

  // Output stage. The pin register holds the beat on the pins, and the spare
  // register holds a beat that arrives while the pin beat waits.
  logic [SAMPLE_BUS_WIDTH-1:0]      spare_samples;
  logic                             stage_full;
  logic                             out_loaded;
  logic                             taken;
  logic                             pin_load;
  logic                             stage_full_next;

  // The credit flop is fed from out_ready, and keep gives it this module's
  // name, which the placement holds in the east column.
  (* keep *) logic released;

  // Buffer reads see only the registered stage_full
  assign incoming = result_valid & !result_uplink;
  assign from_buffer = !stage_full & (entry_count != 2'd0);
  assign bypass = !stage_full & (entry_count == 2'd0) & incoming;
  assign stored = incoming & !bypass;
  assign push = from_buffer | bypass;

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
    end else begin
      if (stored) begin
        write_pointer <= !write_pointer;
      end
      if (from_buffer) begin
        read_pointer <= !read_pointer;
      end
      entry_count <= entry_count + 2'(stored) - 2'(from_buffer);
    end
  end

  assign push_samples = (entry_count != 2'd0) ? entry[read_pointer] : result_data;

  // The spare register loads on push alone, so out_ready reaches only the
  // control flops and the pin register.
  always_ff @(posedge core_clk) begin
    if (push & out_loaded) begin
      spare_samples <= push_samples;
    end
  end

  // A period's credit returns when its beat reaches the pins, as with a
  // single output register, so the credits still bound the buffer alone.
  assign taken = out_loaded & out_ready;
  assign pin_load = !out_loaded | out_ready;
  assign stage_full_next = out_loaded & !out_ready & (stage_full | push);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stage_full <= 1'b0;
      out_loaded <= 1'b0;
      released <= 1'b0;
    end else begin
      out_loaded <= stage_full | push | (out_loaded & !out_ready);
      stage_full <= stage_full_next;
      released <= (push & pin_load) | (taken & stage_full);
    end
  end

  // Pin register. Each sample has its own copy of the spare flag as its
  // select, so that no single flop drives the whole column, and keep stops
  // synthesis from merging the copies.
  for (genvar sample = 0; sample < SAMPLES; sample++) begin : gen_pin_register
    logic                     spare_selected;
    logic [COMPLEX_WIDTH-1:0] pin_sample;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (reset) begin
        spare_selected <= 1'b0;
      end else begin
        spare_selected <= stage_full_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (pin_load & (spare_selected | push)) begin
        pin_sample <= spare_selected ? spare_samples[sample*COMPLEX_WIDTH +: COMPLEX_WIDTH]
                                     : push_samples[sample*COMPLEX_WIDTH +: COMPLEX_WIDTH];
      end
    end

    assign out_data[sample*COMPLEX_WIDTH +: COMPLEX_WIDTH] = pin_sample;
  end

  assign period_released = released;
  assign out_valid = out_loaded;
  assign out_data[BEAT_WIDTH-1:SAMPLE_BUS_WIDTH] = '0;

endmodule
