// Base-station port in the west column. Input beats are checked against the
// next expected index, and the beat that completes a period is admitted in
// its transfer cycle, so the ready register offers such a beat only when the
// scheduler has promised a slot for it. Uplink results wait in a buffer of two
// periods and leave in order as beats 0 to 3 through a two-beat output stage
// at the pins, which is the only logic that out_ready reaches.
module bs_port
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
  input  logic                                  closing_window,
  input  logic                                  window_last,
  input  logic                                  admit_allowed,
  output logic                                  input_closed,

  // Stored beat, valid in the cycle after its transfer
  output logic                                  beat_valid,
  output logic [1:0]                            beat_index,
  output logic [SAMPLE_BUS_WIDTH-1:0]           beat_data,
  output logic                                  period_admitted,

  // Counter events
  output logic                                  dropped_event,
  output logic [1:0]                            partial_events,

  // Uplink results
  input  logic [SLICES-1:0][SAMPLE_BUS_WIDTH-1:0] result_data,
  input  logic                                  result_valid,
  input  logic                                  result_uplink,
  output logic                                  period_released
);

  localparam int INDEX_BIT = SAMPLE_BUS_WIDTH;
  localparam logic [1:0] LAST_BEAT = 2'(BS_BEATS - 1);
  localparam int SAMPLES = SAMPLE_BUS_WIDTH / COMPLEX_WIDTH;

  logic       unused_in_bits;
  logic [1:0] expected_index;
  logic [1:0] expected_next;
  logic [1:0] incoming_index;
  logic       transfer;
  logic       in_sequence;
  logic       restart;
  logic       complete;
  logic       window_expired;
  logic       discard;
  logic       ready_next;

  logic [1:0][1:0] outcome_index;
  logic [1:0][1:0] outcome_next;
  logic [1:0]      outcome_complete;
  logic [1:0]      outcome_discard;
  logic [1:0]      outcome_ready;

  assign unused_in_bits = ^in_data[BEAT_WIDTH-1:INDEX_BIT+2];

  // Beat sequencing
  assign transfer = in_valid & in_ready;
  assign incoming_index = in_data[INDEX_BIT +: 2];
  assign in_sequence = incoming_index == expected_index;
  assign restart = !in_sequence & (incoming_index == 2'd0);
  assign complete = transfer & in_sequence & (expected_index == LAST_BEAT);
  assign window_expired = window_last & in_ready;

  // Outcomes without and with a beat offered
  // The in_valid pin arrives late, so both outcomes of the cycle are worked
  // out first and in_valid only selects one of them. The ready register then
  // sees the pin through a single multiplexer.
  assign outcome_index[0] = expected_index;
  assign outcome_complete[0] = 1'b0;

  always_comb begin
    outcome_index[1] = expected_index;
    if (in_ready & in_sequence) begin
      outcome_index[1] = expected_index + 2'd1;
    end else if (in_ready & restart) begin
      outcome_index[1] = 2'd1;
    end
  end

  assign outcome_complete[1] = in_ready & in_sequence & (expected_index == LAST_BEAT);

  for (genvar offered = 0; offered < 2; offered++) begin : gen_outcome
    assign outcome_discard[offered] = window_expired & (outcome_index[offered] != 2'd0);
    assign outcome_next[offered] = outcome_discard[offered] ? 2'd0 : outcome_index[offered];
    assign outcome_ready[offered] =
        (input_open | (closing_window & !window_expired & (outcome_next[offered] != 2'd0))) &
        ((outcome_next[offered] != LAST_BEAT) |
         (admit_allowed & !outcome_complete[offered] & !period_admitted));
  end

  // Ready for the next edge
  assign expected_next = in_valid ? outcome_next[1] : outcome_next[0];
  assign discard = in_valid ? outcome_discard[1] : outcome_discard[0];
  assign ready_next = in_valid ? outcome_ready[1] : outcome_ready[0];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      expected_index <= 2'd0;
      in_ready <= 1'b0;
      beat_valid <= 1'b0;
      period_admitted <= 1'b0;
      dropped_event <= 1'b0;
      partial_events <= 2'd0;
    end else begin
      expected_index <= expected_next;
      in_ready <= ready_next;
      beat_valid <= transfer & (in_sequence | restart);
      period_admitted <= complete;
      dropped_event <= transfer & !in_sequence & !restart;
      partial_events <= 2'(transfer & restart) + 2'(discard);
    end
  end

  // Port register. It loads on every edge, and beat_valid marks a stored
  // beat, so that the late in_valid drives no enable along the column.
  always_ff @(posedge core_clk) begin
    beat_index <= incoming_index;
    beat_data <= in_data[SAMPLE_BUS_WIDTH-1:0];
  end

  assign input_closed = (expected_index == 2'd0) & !in_ready;

  // Result buffer
  logic [SAMPLE_BUS_WIDTH-1:0] entry [OUTPUT_PERIODS][BS_BEATS];
  logic                        write_pointer;
  logic                        read_pointer;
  logic [1:0]                  entry_count;
  logic [1:0]                  head_beat;
  logic                        incoming;
  logic                        from_buffer;
  logic                        bypass;
  logic                        head_done;
  logic                        push;
  logic [SAMPLE_BUS_WIDTH-1:0] push_samples;
  logic [1:0]                  push_index;

  // Output stage. The pin register holds the beat on the pins, and the spare
  // register holds a beat that arrives while the pin beat waits.
  logic [SAMPLE_BUS_WIDTH-1:0]      spare_samples;
  logic [1:0]                       spare_index;
  logic [1:0]                       pin_index;
  logic                             stage_full;
  logic                             out_loaded;
  logic                             taken;
  logic                             pin_load;
  logic                             stage_full_next;

  // Buffer reads see only the registered stage_full
  assign incoming = result_valid & result_uplink;
  assign from_buffer = !stage_full & (entry_count != 2'd0);
  assign bypass = !stage_full & (entry_count == 2'd0) & incoming;
  assign push = from_buffer | bypass;
  assign head_done = from_buffer & (head_beat == LAST_BEAT);

  always_ff @(posedge buffer_clock) begin
    if (incoming) begin
      for (int beat = 0; beat < BS_BEATS; beat++) begin
        entry[write_pointer][beat] <= result_data[beat];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= 2'd0;
      head_beat <= 2'd0;
    end else begin
      if (incoming) begin
        write_pointer <= !write_pointer;
      end
      if (head_done) begin
        read_pointer <= !read_pointer;
      end
      entry_count <= entry_count + 2'(incoming) - 2'(head_done);
      if (bypass) begin
        head_beat <= 2'd1;
      end else if (from_buffer) begin
        head_beat <= head_beat + 2'd1;
      end
    end
  end

  // An empty buffer passes beat 0 of an arriving result straight on.
  always_comb begin
    if (entry_count != 2'd0) begin
      push_samples = entry[read_pointer][head_beat];
      push_index = head_beat;
    end else begin
      push_samples = result_data[0];
      push_index = 2'd0;
    end
  end

  // The spare register loads on push alone, so out_ready reaches only the
  // control flops and the pin register.
  always_ff @(posedge core_clk) begin
    if (push & out_loaded) begin
      spare_samples <= push_samples;
      spare_index <= push_index;
    end
  end

  // A period's credit returns when its last beat reaches the pins, as with
  // a single output register, so the credits still bound the buffer alone.
  assign taken = out_loaded & out_ready;
  assign pin_load = !out_loaded | out_ready;
  assign stage_full_next = out_loaded & !out_ready & (stage_full | push);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stage_full <= 1'b0;
      out_loaded <= 1'b0;
      period_released <= 1'b0;
    end else begin
      out_loaded <= stage_full | push | (out_loaded & !out_ready);
      stage_full <= stage_full_next;
      period_released <= (head_done & pin_load) | (taken & stage_full & (spare_index == LAST_BEAT));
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

  always_ff @(posedge core_clk) begin
    if (pin_load & (stage_full | push)) begin
      pin_index <= stage_full ? spare_index : push_index;
    end
  end

  assign out_valid = out_loaded;
  assign out_data[BEAT_WIDTH-1:SAMPLE_BUS_WIDTH] = {{(BEAT_WIDTH-INDEX_BIT-2){1'b0}}, pin_index};

endmodule
