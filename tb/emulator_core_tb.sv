// Self-checking testbench of emulator_core, driven by the case files in tests/cases.
`timescale 1ns/1ps

// The clock period comes from +period_ns, so its delays are not constants.
/* verilator lint_off ZERODLY */

module emulator_core_tb;
  import emulator_pkg::*;

  // Case sizes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_OUTPUTS = 16384;
  localparam int MAX_OPERATIONS = 1024;
  localparam int MAX_ALTERNATIVES = 1024;

  // Ports as numbered in the case files
  localparam int IN_BS = 0;
  localparam int IN_USER = 1;
  localparam int IN_SNAPSHOT = 2;
  localparam int OUT_BS = 0;
  localparam int OUT_USER = 1;

  // Schedule operations
  localparam int OP_END = 'h00;
  localparam int OP_WAIT_CYCLES = 'h01;
  localparam int OP_WAIT_OUTPUTS = 'h02;
  localparam int OP_WAIT_INPUT = 'h03;
  localparam int OP_WAIT_READY = 'h04;
  localparam int OP_RELEASE = 'h05;
  localparam int OP_PACE = 'h06;
  localparam int OP_STROBE = 'h07;
  localparam int OP_SINK = 'h08;
  localparam int OP_CORE_RESET = 'h09;
  localparam int OP_CORE_RELEASE = 'h0A;
  localparam int OP_RING_RESET = 'h0B;
  localparam int OP_SEGMENT = 'h0C;
  localparam int OP_RING_FRAME = 'h0D;
  localparam int OP_RING_SETTLE = 'h0E;
  localparam int OP_RING_READ = 'h0F;
  localparam int OP_RING_WRITE = 'h10;
  localparam int OP_RING_ENUMERATE = 'h11;
  localparam int OP_RING_BACKGROUND = 'h12;
  localparam int OP_RING_WAIT_CLEAR = 'h13;
  localparam int OP_RING_CORE_RESET_ACCESS = 'h14;
  localparam int OP_RING_RESET_ACCESS = 'h15;
  localparam int OP_MARK = 'h16;
  localparam int OP_CHECK_READY = 'h17;
  localparam int OP_CHECK_LAG = 'h18;
  localparam int OP_CHECK_QUIET = 'h19;
  localparam int OP_CHECK_SWEEP = 'h1A;
  localparam int OP_FIGURES = 'h1B;
  localparam int OP_REPEAT = 'h1C;
  localparam int OP_RELEASE_AT = 'h1D;
  localparam int OP_STROBE_AT = 'h1E;
  localparam int OP_CHECK_OUTPUT_AT = 'h1F;
  localparam int OP_CHECK_READY_AT = 'h20;
  localparam int OP_COUNTER_RACE = 'h21;
  localparam int OP_CORE_RESET_AT = 'h22;
  localparam int OP_RING_STOPPED_CLOCK_RESET = 'h24;
  localparam int OP_RING_CLOCK_STOPPED_ACCESS = 'h25;

  // Events that a placed operation counts its cycles from
  localparam int REFERENCE_INPUT = 0;
  localparam int REFERENCE_STROBE = 1;
  localparam int REFERENCE_OUTPUT = 2;

  // Output sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_PERIODIC_STALL = 1;
  localparam int SINK_STALL = 2;
  localparam int SINK_HOLD = 3;
  localparam int SINK_STALL_LAST = 4;

  // Core reset flags
  localparam int RESET_AT_TRANSFER = 'h1;
  localparam int RESET_AFTER_TRANSFER = 'h2;
  localparam int RESET_HOLD = 'h4;
  localparam int RESET_GLITCH = 'h8;

  // Ring frames
  localparam int FRAME_FORWARD = 0;
  localparam int FRAME_ANSWER = 1;
  localparam int FRAME_ENUMERATE = 2;
  localparam int FRAME_BACK_TO_BACK = 'h4;
  localparam int FRAME_NO_WAIT = 'h8;
  localparam int FRAME_LENGTH_SHIFT = 4;
  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_READ = 2;
  localparam int COMMAND_POLL = 3;
  localparam logic [7:0] STATUS_ACCEPTED = 8'h80;
  localparam logic [7:0] STATUS_READ_VALID = 8'h40;
  localparam logic [7:0] STATUS_BUSY = 8'h20;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h10;
  localparam int RING_BUFFER = 4096;
  localparam int FRAME_BUFFER = 256;

  // Expected-output tag
  localparam int TAG_MEASURE = 24;
  localparam int TAG_STEADY = 25;
  localparam int TAG_DATA = 31;

  // Timing rules
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 7.313;
  localparam int SWEEP_READY_MIN = 260;
  localparam int SWEEP_READY_MAX = 266;
  localparam int LATENCY_BOUND = 49;
  localparam int LATENCY_DOWNLINK = 45;
  localparam int LATENCY_UPLINK = 48;
  localparam int INTERVAL_BOUND = SLOT_CYCLES;
  localparam int BUSY_WINDOW_RING_CYCLES = 16;
  localparam int CORE_RESET_SEEN_CYCLES = 90;
  localparam int CORE_RESET_CLEAR_CYCLES = 420;
  localparam int SHORT_RESET_CYCLES = 10;
  localparam int RING_RESTART_CYCLES = 4;
  localparam int RING_RESTART_POLLS = 20;

  // Clocks and resets
  real period_ns = 0.93;
  logic core_clk = 1'b0;
  bit core_clock_running = 1'b1;
  logic ring_clk = 1'b0;
  bit ring_clock_running = 1'b1;
  bit ring_restart = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Design ports
  logic [BEAT_WIDTH-1:0] bs_in_data = '0;
  logic bs_in_valid = 1'b0;
  logic bs_in_ready;
  logic [BEAT_WIDTH-1:0] bs_out_data;
  logic bs_out_valid;
  logic bs_out_ready = 1'b0;
  logic [BEAT_WIDTH-1:0] user_in_data = '0;
  logic user_in_valid = 1'b0;
  logic user_in_ready;
  logic [BEAT_WIDTH-1:0] user_out_data;
  logic user_out_valid;
  logic user_out_ready = 1'b0;
  logic [BEAT_WIDTH-1:0] snapshot_data = '0;
  logic snapshot_valid = 1'b0;
  logic snapshot_ready;
  logic snapshot_last = 1'b0;
  logic tdd_strobe = 1'b0;
  logic tdd_uplink = 1'b0;
  logic [RING_WIDTH-1:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic [CORE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [CORE_SCAN_CHAINS-1:0] scan_out;

  emulator_core dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bs_in_data     (bs_in_data),
    .bs_in_valid    (bs_in_valid),
    .bs_in_ready    (bs_in_ready),
    .bs_out_data    (bs_out_data),
    .bs_out_valid   (bs_out_valid),
    .bs_out_ready   (bs_out_ready),
    .user_in_data   (user_in_data),
    .user_in_valid  (user_in_valid),
    .user_in_ready  (user_in_ready),
    .user_out_data  (user_out_data),
    .user_out_valid (user_out_valid),
    .user_out_ready (user_out_ready),
    .snapshot_data  (snapshot_data),
    .snapshot_valid (snapshot_valid),
    .snapshot_ready (snapshot_ready),
    .snapshot_last  (snapshot_last),
    .tdd_strobe     (tdd_strobe),
    .tdd_uplink     (tdd_uplink),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case data
  string test_name = "";
  string case_directory = "";
  logic [31:0] sizes [0:7];
  logic [127:0] bs_beats [0:MAX_BEATS-1];
  logic [127:0] user_beats [0:MAX_BEATS-1];
  logic [128:0] snapshot_beats [0:MAX_BEATS-1];
  logic [191:0] expected_bs [0:MAX_OUTPUTS-1];
  logic [191:0] expected_user [0:MAX_OUTPUTS-1];
  logic [95:0] schedule [0:MAX_OPERATIONS-1];
  logic [159:0] alternatives [0:MAX_ALTERNATIVES-1];
  bit alternative_valid [2][MAX_OUTPUTS];
  logic [127:0] alternative_beat [2][MAX_OUTPUTS];
  int input_total [3] = '{0, 0, 0};
  int output_total [2] = '{0, 0};
  int operation_total = 0;
  int operation_index = 0;

  // Bench state
  int cycle = 0;
  int errors = 0;
  int released [3] = '{0, 0, 0};
  int sent [3] = '{0, 0, 0};
  int repeat_left [3] = '{0, 0, 0};
  int sent_cycle [3][MAX_BEATS];
  int pace_left [3] = '{0, 0, 0};
  int pace_beats [3] = '{0, 0, 0};
  int pace_interval [3] = '{0, 0, 0};
  int pace_next [3] = '{0, 0, 0};
  int pace_release [3][MAX_BEATS];
  int lag_max [3] = '{0, 0, 0};
  int output_pointer [2] = '{0, 0};
  int outputs_done = 0;
  int output_done_cycle [MAX_OUTPUTS + 1];
  bit alternative_taken [2] = '{1'b0, 1'b0};
  bit period_alternative [2] = '{1'b0, 1'b0};
  int transfer_count [3] = '{0, 0, 0};
  int transfer_last [3] = '{0, 0, 0};
  int strobe_cycle = -1;
  bit release_armed [3] = '{1'b0, 1'b0, 1'b0};
  int release_count [3] = '{0, 0, 0};
  int release_kind [3] = '{0, 0, 0};
  int release_port [3] = '{0, 0, 0};
  int release_index [3] = '{0, 0, 0};
  int release_offset [3] = '{0, 0, 0};
  int release_beat [3] = '{-1, -1, -1};
  int release_target [3] = '{-1, -1, -1};
  int period_first_cycle [2] = '{0, 0};
  int previous_first_cycle [2] = '{0, 0};
  int previous_last_cycle [2] = '{0, 0};
  int latency_max [2] = '{0, 0};
  int interval_max = 0;
  int sink_mode [2] = '{SINK_READY, SINK_READY};
  int sink_parameter [2] = '{0, 0};
  int sink_until [2] = '{0, 0};
  bit output_waiting [2] = '{1'b0, 1'b0};
  logic [127:0] output_held [2];
  int core_assert_cycle = 0;
  int core_release_cycle = 0;
  bit core_in_reset = 1'b1;
  int core_reset_hold = 0;

  // Ring state
  logic [8:0] ring_transmit [0:RING_BUFFER-1];
  logic [7:0] ring_receive [0:RING_BUFFER-1];
  bit ring_core_reset_allowed [0:RING_BUFFER-1];
  bit ring_core_reset_required [0:RING_BUFFER-1];
  int ring_byte_cycle [0:RING_BUFFER-1];
  int ring_head = 0;
  int ring_tail = 0;
  int ring_received = 0;
  int ring_cycle = 0;
  int ring_live_edges = 0;
  bit ring_previous_valid = 1'b0;
  int ring_previous_index = -1;
  int ring_generation = 0;
  int ring_owner = 0;
  bit ring_background = 1'b0;
  int chip_address = -1;
  int frame_start [0:FRAME_BUFFER-1];
  int frame_length [0:FRAME_BUFFER-1];
  logic [7:0] frame_bytes [0:FRAME_BUFFER-1][5];
  int frame_mode [0:FRAME_BUFFER-1];
  logic [7:0] frame_expect [0:FRAME_BUFFER-1];
  logic [7:0] frame_mask [0:FRAME_BUFFER-1];
  logic [15:0] frame_read_value [0:FRAME_BUFFER-1];
  int frame_generation [0:FRAME_BUFFER-1];
  logic [7:0] frame_status [0:FRAME_BUFFER-1];
  int frames_registered = 0;
  int frames_checked = 0;
  bit read_pending = 1'b0;
  logic [7:0] read_register = '0;
  logic [15:0] read_value = '0;
  logic [15:0] read_alternative = '0;
  bit read_alternative_valid = 1'b0;
  bit read_maybe_dropped = 1'b0;
  bit read_forbidden = 1'b0;
  int last_accept_ring_cycle = -1000;
  real ring_byte_time [0:RING_BUFFER-1];
  bit read_capture = 1'b0;
  bit captured_valid = 1'b0;
  logic [15:0] captured_value = '0;

  // Reporting

  task automatic fail(input string message);
    errors++;
    $display("[%0.3f ns] cycle %0d operation %0d: %s", $realtime, cycle, operation_index, message);
    if (errors == 1) $display("BENCH FAIL");
    $error("%s", message);
  endtask

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.93;
    forever begin
      #(period_ns / 2.0);
      if (core_clock_running || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_clock_running || ring_clk) ring_clk = ~ring_clk;
    end
  end

  // Port helpers

  function automatic bit input_valid(input int port);
    case (port)
      IN_BS: return bs_in_valid;
      IN_USER: return user_in_valid;
      default: return snapshot_valid;
    endcase
  endfunction

  function automatic bit input_ready(input int port);
    case (port)
      IN_BS: return bs_in_ready;
      IN_USER: return user_in_ready;
      default: return snapshot_ready;
    endcase
  endfunction

  function automatic bit sink_ready(input int port);
    case (sink_mode[port])
      SINK_PERIODIC_STALL: return (cycle % sink_parameter[port]) != 0;
      SINK_STALL, SINK_STALL_LAST: return cycle >= sink_until[port];
      SINK_HOLD: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit last_beat_offered(input int port);
    if (port == OUT_BS) return bs_out_valid && bs_out_data[97:96] == 2'd3;
    return user_out_valid;
  endfunction

  function automatic string port_name(input int port);
    return port == OUT_BS ? "bs_out" : "user_out";
  endfunction

  // Output checking

  task automatic take_output(input int port, input logic [127:0] data);
    logic [191:0] entry;
    logic [31:0] tag;
    int source;
    int latency;
    bit first;
    bit last;
    logic [127:0] expected;
    if (output_pointer[port] >= output_total[port]) begin
      fail($sformatf("%s: unexpected beat %h", port_name(port), data));
      return;
    end
    entry = port == OUT_BS ? expected_bs[output_pointer[port]] : expected_user[output_pointer[port]];
    tag = entry[159:128];
    first = port == OUT_USER || entry[97:96] == 2'd0;
    last = port == OUT_USER || entry[97:96] == 2'd3;
    expected = entry[127:0];

    // A beat with an alternative may take either value. Every beat of a period
    // takes the same one, and after the first period that takes the
    // alternative, every later one must take it too.
    if (alternative_valid[port][output_pointer[port]]) begin
      if (first) period_alternative[port] = alternative_taken[port] || data !== expected;
      if (period_alternative[port]) expected = alternative_beat[port][output_pointer[port]];
      if (first && period_alternative[port] && !alternative_taken[port] && data === expected) begin
        alternative_taken[port] = 1'b1;
        $display("%s: the alternative holds from beat %0d (slot %0d)", port_name(port),
                 output_pointer[port], entry[191:160]);
      end
    end else if (first) begin
      alternative_taken[port] = 1'b0;
      period_alternative[port] = 1'b0;
    end

    if (data !== expected) begin
      if (alternative_valid[port][output_pointer[port]] && data === entry[127:0]) begin
        fail($sformatf("%s beat %0d (slot %0d): got %h, but an earlier beat took the alternative %h",
                       port_name(port), output_pointer[port], entry[191:160], data, expected));
      end else if (alternative_valid[port][output_pointer[port]]
                   && data === alternative_beat[port][output_pointer[port]]) begin
        fail($sformatf("%s beat %0d (slot %0d): got the alternative %h after its period began with %h",
                       port_name(port), output_pointer[port], entry[191:160], data, expected));
      end else if (alternative_valid[port][output_pointer[port]]) begin
        fail($sformatf("%s beat %0d (slot %0d): got %h, expected %h or %h", port_name(port),
                       output_pointer[port], entry[191:160], data, entry[127:0],
                       alternative_beat[port][output_pointer[port]]));
      end else begin
        fail($sformatf("%s beat %0d (slot %0d): got %h, expected %h", port_name(port),
                       output_pointer[port], entry[191:160], data, entry[127:0]));
      end
    end
    output_pointer[port]++;
    if (first) period_first_cycle[port] = cycle;
    if (!last) return;
    outputs_done++;
    if (outputs_done <= MAX_OUTPUTS) output_done_cycle[outputs_done] = cycle;
    if (tag[TAG_DATA] && tag[TAG_MEASURE]) begin
      source = int'(tag[23:0]);
      latency = cycle - sent_cycle[port == OUT_USER ? IN_BS : IN_USER][source];
      if (latency > latency_max[port]) latency_max[port] = latency;
      if (latency != (port == OUT_USER ? LATENCY_DOWNLINK : LATENCY_UPLINK)) begin
        fail($sformatf("%s: period of input beat %0d left after %0d cycles, the pipeline takes %0d",
                       port_name(port), source, latency,
                       port == OUT_USER ? LATENCY_DOWNLINK : LATENCY_UPLINK));
      end
    end
    if (tag[TAG_DATA] && tag[TAG_STEADY]) begin
      if (period_first_cycle[port] - previous_first_cycle[port] > interval_max) begin
        interval_max = period_first_cycle[port] - previous_first_cycle[port];
      end
      if (cycle - previous_last_cycle[port] > interval_max) begin
        interval_max = cycle - previous_last_cycle[port];
      end
    end
    previous_first_cycle[port] = period_first_cycle[port];
    previous_last_cycle[port] = cycle;
  endtask

  task automatic watch_output(input int port, input bit valid, input bit ready,
                              input logic [127:0] data);
    if (output_waiting[port] && core_rst_n) begin
      if (!valid) fail($sformatf("%s: valid fell before the beat was taken", port_name(port)));
      else if (data !== output_held[port]) begin
        fail($sformatf("%s: beat changed while waiting, %h then %h", port_name(port),
                       output_held[port], data));
      end
    end
    output_waiting[port] = valid && !ready && core_rst_n;
    output_held[port] = data;
    if (valid && ready) take_output(port, data);
  endtask

  // Transfers, sampled on the rising edge

  always @(posedge core_clk) begin
    cycle = cycle + 1;

    if (!core_rst_n && cycle > 4) begin
      if (bs_in_ready || user_in_ready || snapshot_ready) fail("input ready high during core reset");
      if (bs_out_valid || user_out_valid) fail("output valid high during core reset");
    end
    if (core_rst_n && cycle - core_release_cycle < SWEEP_READY_MIN
        && (bs_in_ready || user_in_ready || snapshot_ready)) begin
      fail($sformatf("input ready %0d cycles after the reset release, before the sweep ends",
                     cycle - core_release_cycle));
    end

    for (int port = 0; port < 3; port++) begin
      if (input_valid(port) && input_ready(port)) begin
        if (!core_rst_n) fail($sformatf("input %0d transferred while core_rst_n is low", port));
        transfer_count[port]++;
        transfer_last[port] = cycle;
        if (release_target[port] >= 0 && sent[port] == release_beat[port]
            && repeat_left[port] == 0) begin
          if (cycle != release_target[port]) begin
            fail($sformatf("input %0d: placed beat %0d taken on cycle %0d, not %0d", port,
                           release_beat[port], cycle, release_target[port]));
          end
          release_target[port] = -1;
        end
        sent_cycle[port][sent[port]] = cycle;
        if (repeat_left[port] > 0) begin
          repeat_left[port]--;
        end else begin
          if (pace_release[port][sent[port]] != 0) begin
            if (cycle - pace_release[port][sent[port]] > lag_max[port]) begin
              lag_max[port] = cycle - pace_release[port][sent[port]];
            end
          end
          sent[port]++;
        end
      end
    end

    watch_output(OUT_BS, bs_out_valid, bs_out_ready, bs_out_data);
    watch_output(OUT_USER, user_out_valid, user_out_ready, user_out_data);
  end

  // Sources and sinks, driven on the falling edge

  function automatic int reference_cycle(input int kind, input int port, input int index);
    case (kind)
      REFERENCE_INPUT: return sent[port] > index ? sent_cycle[port][index] : -1;
      REFERENCE_STROBE: return strobe_cycle;
      default: return outputs_done >= index && index > 0 ? output_done_cycle[index] : -1;
    endcase
  endfunction

  always @(negedge core_clk) begin
    // A placed release is made here, before the valids below, so that its beat
    // is offered from this edge on whatever order the processes run in.
    for (int port = 0; port < 3; port++) begin
      int reference;
      if (release_armed[port]) begin
        reference = reference_cycle(release_kind[port], release_port[port], release_index[port]);
        if (reference >= 0 && cycle >= reference + release_offset[port] - 1) begin
          if (cycle > reference + release_offset[port] - 1) begin
            fail($sformatf("input %0d: placed release missed cycle %0d", port,
                           reference + release_offset[port]));
          end
          released[port] = release_count[port];
          release_beat[port] = release_count[port] - 1;
          release_target[port] = reference + release_offset[port];
          release_armed[port] = 1'b0;
        end
      end
    end

    for (int port = 0; port < 3; port++) begin
      if (pace_left[port] > 0 && cycle >= pace_next[port]) begin
        released[port] += pace_beats[port];
        pace_release[port][released[port] - 1] = cycle;
        pace_left[port]--;
        pace_next[port] = cycle + pace_interval[port];
      end
    end

    bs_in_valid = sent[IN_BS] < released[IN_BS];
    bs_in_data = bs_in_valid ? bs_beats[sent[IN_BS]] : {4{32'hA5C3_5A3C}};
    user_in_valid = sent[IN_USER] < released[IN_USER];
    user_in_data = user_in_valid ? user_beats[sent[IN_USER]] : {4{32'h3C5A_C3A5}};
    snapshot_valid = sent[IN_SNAPSHOT] < released[IN_SNAPSHOT];
    snapshot_data = snapshot_valid ? snapshot_beats[sent[IN_SNAPSHOT]][127:0] : {4{32'h0F1E_2D3C}};
    snapshot_last = snapshot_valid && snapshot_beats[sent[IN_SNAPSHOT]][128];

    // The stall starts while the beat is on offer, so that it stays in the
    // output register. Its ready cycle must not start another one.
    for (int port = 0; port < 2; port++) begin
      if (sink_mode[port] == SINK_STALL_LAST && cycle > sink_until[port] && last_beat_offered(port)) begin
        sink_until[port] = cycle + sink_parameter[port];
      end
    end
    bs_out_ready = sink_ready(OUT_BS);
    user_out_ready = sink_ready(OUT_USER);
  end

  task automatic stop_sources();
    for (int port = 0; port < 3; port++) begin
      released[port] = sent[port];
      pace_left[port] = 0;
      repeat_left[port] = 0;
    end
  endtask

  // Core reset

  task automatic core_reset_assert(input int flags, input int port);
    int count;
    if ((flags & RESET_AT_TRANSFER) != 0) begin
      // Lands just before a rising edge at which valid and ready are both high.
      forever begin
        @(negedge core_clk);
        #0.05;
        if (input_valid(port) && input_ready(port)) break;
      end
      #(period_ns / 2.0 - 0.15);
    end else if ((flags & RESET_AFTER_TRANSFER) != 0) begin
      count = sent[port];
      wait (sent[port] != count);
      #0.1;
    end else begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    stop_sources();
    if (read_pending) read_maybe_dropped = 1'b1;
  endtask

  // The pin falls after a falling edge and rises before the next rising edge,
  // so only the synchronizer's asynchronous reset sees it.
  task automatic core_reset_glitch(input bit placed = 1'b0);
    if (!placed) @(negedge core_clk);
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    stop_sources();
    if (read_pending) read_maybe_dropped = 1'b1;
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic core_reset_release();
    while (cycle < core_assert_cycle + core_reset_hold) @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic check_sweep();
    int since;
    do @(negedge core_clk); while (!(bs_in_ready || user_in_ready));
    since = cycle - core_release_cycle;
    $display("input ready %0d cycles after the core reset release", since);
    if (since < SWEEP_READY_MIN || since > SWEEP_READY_MAX) begin
      fail($sformatf("input ready %0d cycles after the release, %0d to %0d expected", since,
                     SWEEP_READY_MIN, SWEEP_READY_MAX));
    end
  endtask

  // Register ring: bytes leave on the falling edge and come back one cycle later

  always @(posedge ring_clk) begin
    ring_live_edges = ring_rst_n ? (ring_live_edges < 100 ? ring_live_edges + 1 : 100) : 0;
  end

  always @(negedge ring_clk) begin
    logic [8:0] entry;
    ring_cycle++;
    if (ring_rst_n && ring_live_edges >= 3) begin
      if (ring_out_valid !== ring_previous_valid) begin
        fail($sformatf("ring_out_valid %b, one cycle after ring_in_valid %b", ring_out_valid,
                       ring_previous_valid));
      end
      if (ring_previous_valid && ring_previous_index >= 0) begin
        ring_receive[ring_previous_index % RING_BUFFER] = ring_out_data;
        ring_received = ring_previous_index + 1;
      end
    end else if (ring_out_valid) begin
      fail("ring_out_valid high while the ring side is in reset");
    end

    ring_previous_valid = 1'b0;
    ring_previous_index = -1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    if (ring_head < ring_tail && ring_rst_n) begin
      entry = ring_transmit[ring_head % RING_BUFFER];
      ring_in_valid = entry[8];
      ring_in_data = entry[7:0];
      ring_previous_valid = entry[8];
      ring_previous_index = ring_head;
      ring_byte_cycle[ring_head % RING_BUFFER] = ring_cycle;
      ring_byte_time[ring_head % RING_BUFFER] = $realtime;
      ring_core_reset_allowed[ring_head % RING_BUFFER] = core_in_reset
          || cycle - core_release_cycle <= CORE_RESET_CLEAR_CYCLES || ring_restart;
      ring_core_reset_required[ring_head % RING_BUFFER] =
          cycle - core_assert_cycle >= CORE_RESET_SEEN_CYCLES
          && (core_in_reset || cycle - core_release_cycle <= SWEEP_READY_MIN - 60);
      ring_head++;
    end
  end

  task automatic ring_acquire();
    wait (ring_owner == 0);
    ring_owner = 1;
  endtask

  task automatic ring_release();
    ring_owner = 0;
  endtask

  task automatic ring_abort();
    ring_head = ring_tail;
    ring_generation++;
    chip_address = -1;
    read_pending = 1'b0;
    read_maybe_dropped = 1'b0;
  endtask

  function automatic int frame_enqueue(input logic [7:0] bytes [5], input int mode,
                                       input logic [7:0] expect_status, input logic [7:0] mask,
                                       input logic [15:0] value, input bit back_to_back,
                                       input int length = 5);
    int number;
    if (!back_to_back && (ring_head < ring_tail || ring_previous_valid)) begin
      ring_transmit[ring_tail % RING_BUFFER] = 9'h000;
      ring_tail++;
    end
    number = frames_registered;
    frame_start[number % FRAME_BUFFER] = ring_tail;
    frame_length[number % FRAME_BUFFER] = length;
    for (int index = 0; index < length; index++) begin
      frame_bytes[number % FRAME_BUFFER][index] = bytes[index];
      ring_transmit[ring_tail % RING_BUFFER] = {1'b1, bytes[index]};
      ring_tail++;
    end
    frame_mode[number % FRAME_BUFFER] = mode;
    frame_expect[number % FRAME_BUFFER] = expect_status;
    frame_mask[number % FRAME_BUFFER] = mask;
    frame_read_value[number % FRAME_BUFFER] = value;
    frame_generation[number % FRAME_BUFFER] = ring_generation;
    frames_registered++;
    return number;
  endfunction

  task automatic frame_wait(input int number);
    wait (frames_checked > number);
  endtask

  task automatic check_answer(input int number, input logic [7:0] response [5]);
    logic [7:0] sent_bytes [5];
    logic [7:0] status;
    int command;
    int start;
    bit busy_allowed;
    sent_bytes = frame_bytes[number % FRAME_BUFFER];
    start = frame_start[number % FRAME_BUFFER];
    status = response[4];
    command = int'(sent_bytes[0][7:6]);
    frame_status[number % FRAME_BUFFER] = status;
    busy_allowed = ring_byte_cycle[start % RING_BUFFER] - last_accept_ring_cycle
        <= BUSY_WINDOW_RING_CYCLES;

    if (response[0] !== sent_bytes[0]) fail($sformatf("ring: byte 0 %h returned as %h", sent_bytes[0], response[0]));
    if (status[3:0] !== 4'h0) fail($sformatf("ring: status %h has reserved bits set", status));

    if ((status & STATUS_READ_VALID) != 0) begin
      if (read_forbidden) begin
        fail("ring: READ_VALID for a read dropped by a core reset");
      end else if (!read_pending) begin
        fail("ring: READ_VALID without an outstanding read");
      end else begin
        if (response[1] !== read_register) begin
          fail($sformatf("ring: READ_VALID for register %h, %h was read", response[1], read_register));
        end
        if (read_capture) begin
          captured_value = {response[2], response[3]};
          captured_valid = 1'b1;
        end else if ({response[2], response[3]} !== read_value
            && !(read_alternative_valid && {response[2], response[3]} === read_alternative)) begin
          fail($sformatf("ring: register %h read as %h, expected %h", read_register,
                         {response[2], response[3]}, read_value));
        end
      end
      read_pending = 1'b0;
      read_maybe_dropped = 1'b0;
    end else if ({response[1], response[2], response[3]} !== 24'h0) begin
      fail($sformatf("ring: bytes 1 to 3 are %h without READ_VALID",
                     {response[1], response[2], response[3]}));
    end

    if ((status & STATUS_BUSY) != 0 && !busy_allowed) fail("ring: BUSY with no access outstanding");
    if ((status & STATUS_CORE_RESET) != 0 && !ring_core_reset_allowed[start % RING_BUFFER]) begin
      fail("ring: CORE_RESET with the core out of reset");
    end
    if ((status & STATUS_CORE_RESET) == 0 && ring_core_reset_required[start % RING_BUFFER]) begin
      fail("ring: CORE_RESET missing during a core reset or sweep");
    end

    if ((status & STATUS_ACCEPTED) != 0) begin
      if (command != COMMAND_WRITE && command != COMMAND_READ) fail("ring: ACCEPTED on a POLL");
      if ((status & (STATUS_BUSY | STATUS_CORE_RESET)) != 0) fail($sformatf("ring: ACCEPTED with status %h", status));
      last_accept_ring_cycle = ring_byte_cycle[start % RING_BUFFER];
      if (command == COMMAND_READ) begin
        if (read_pending) fail("ring: READ accepted while earlier read data is undelivered");
        read_pending = 1'b1;
        read_register = sent_bytes[1];
        read_value = frame_read_value[number % FRAME_BUFFER];
        read_forbidden = 1'b0;
        read_maybe_dropped = 1'b0;
      end
    end else if ((command == COMMAND_WRITE || command == COMMAND_READ)
                 && (status & (STATUS_BUSY | STATUS_CORE_RESET)) == 0) begin
      fail($sformatf("ring: access neither accepted nor refused, status %h", status));
    end

    if ((status & frame_mask[number % FRAME_BUFFER])
        !== (frame_expect[number % FRAME_BUFFER] & frame_mask[number % FRAME_BUFFER])) begin
      fail($sformatf("ring: status %h, expected %h under mask %h", status,
                     frame_expect[number % FRAME_BUFFER], frame_mask[number % FRAME_BUFFER]));
    end
  endtask

  task automatic check_frame(input int number);
    logic [7:0] response [5];
    logic [7:0] sent_bytes [5];
    int start;
    start = frame_start[number % FRAME_BUFFER];
    sent_bytes = frame_bytes[number % FRAME_BUFFER];
    for (int index = 0; index < 5; index++) response[index] = ring_receive[(start + index) % RING_BUFFER];
    if (frame_length[number % FRAME_BUFFER] < 5) begin
      // A frame cut short carries no status, so only its replaced bytes are checked.
      for (int index = 0; index < frame_length[number % FRAME_BUFFER]; index++) begin
        if (response[index] !== (index == 0 || frame_mode[number % FRAME_BUFFER] != FRAME_ANSWER
                                 ? sent_bytes[index] : 8'h00)) begin
          fail($sformatf("ring: byte %0d of a short frame came out as %h", index, response[index]));
        end
      end
      return;
    end
    case (frame_mode[number % FRAME_BUFFER])
      FRAME_ANSWER: check_answer(number, response);
      FRAME_ENUMERATE: begin
        if (response[0] !== {2'b00, sent_bytes[0][5:0] + 6'd1}) begin
          fail($sformatf("ring: ENUMERATE %h passed on as %h", sent_bytes[0], response[0]));
        end
        for (int index = 1; index < 5; index++) begin
          if (response[index] !== sent_bytes[index]) fail("ring: ENUMERATE payload changed");
        end
      end
      default: begin
        for (int index = 0; index < 5; index++) begin
          if (response[index] !== sent_bytes[index]) begin
            fail($sformatf("ring: forwarded byte %0d %h came out as %h", index, sent_bytes[index],
                           response[index]));
          end
        end
      end
    endcase
  endtask

  initial begin
    int number;
    forever begin
      wait (frames_checked < frames_registered);
      number = frames_checked;
      wait (ring_received >= frame_start[number % FRAME_BUFFER] + frame_length[number % FRAME_BUFFER]
            || ring_generation != frame_generation[number % FRAME_BUFFER]);
      if (ring_generation == frame_generation[number % FRAME_BUFFER]) check_frame(number);
      else frame_status[number % FRAME_BUFFER] = 8'h00;
      frames_checked++;
    end
  end

  function automatic logic [7:0] chip_byte(input int command);
    return {command[1:0], chip_address[5:0]};
  endfunction

  task automatic ring_frame(input logic [7:0] bytes [5], input int mode,
                            input logic [7:0] expect_status, input logic [7:0] mask,
                            input logic [15:0] value, input bit back_to_back, input bit wait_check,
                            output logic [7:0] status, input int length = 5);
    int number;
    number = frame_enqueue(bytes, mode, expect_status, mask, value, back_to_back, length);
    status = 8'h00;
    if (wait_check) begin
      frame_wait(number);
      status = frame_status[number % FRAME_BUFFER];
    end
  endtask

  task automatic ring_access(input int command, input logic [7:0] register, input logic [15:0] data,
                             input logic [7:0] expect_status, input logic [7:0] mask,
                             output logic [7:0] status);
    logic [7:0] bytes [5];
    logic [7:0] first;
    first = chip_byte(command);
    bytes = '{first, register, data[15:8], data[7:0], 8'h00};
    ring_frame(bytes, FRAME_ANSWER, expect_status, mask, data, 1'b0, 1'b1, status);
  endtask

  task automatic ring_settle();
    logic [7:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      ring_access(COMMAND_POLL, 8'h00, 16'h0000, 8'h00, 8'h00, status);
      if ((status & STATUS_CORE_RESET) != 0) continue;
      if (read_pending && (status & (STATUS_BUSY | STATUS_READ_VALID)) == 0) begin
        if (read_maybe_dropped) read_pending = 1'b0;
        else fail("ring: outstanding read neither delivered nor busy");
      end
      if (!read_pending && (status & STATUS_BUSY) == 0) return;
    end
    fail("ring: access still outstanding after 40 polls");
  endtask

  task automatic ring_wait_clear();
    logic [7:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      ring_access(COMMAND_POLL, 8'h00, 16'h0000, 8'h00, 8'h00, status);
      if ((status & STATUS_CORE_RESET) == 0) return;
    end
    fail("ring: CORE_RESET still set after 60 polls");
  endtask

  task automatic ring_read(input logic [7:0] register, input logic [31:0] values,
                           input logic [31:0] options);
    logic [7:0] status;
    logic [7:0] bytes [5];
    int number;
    logic [7:0] first;
    first = chip_byte(COMMAND_READ);
    bytes = '{first, register, 8'h00, 8'h00, 8'h00};
    number = frame_enqueue(bytes, FRAME_ANSWER, STATUS_ACCEPTED, 8'hF0, values[15:0], 1'b0);
    read_alternative = values[31:16];
    read_alternative_valid = options[16];
    frame_wait(number);
    ring_settle();
    read_alternative_valid = 1'b0;
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [15:0] data);
    logic [7:0] status;
    ring_access(COMMAND_WRITE, register, data, STATUS_ACCEPTED, 8'hF0, status);
    ring_settle();
  endtask

  task automatic ring_enumerate(input logic [5:0] address);
    logic [7:0] status;
    logic [7:0] bytes [5];
    bytes = '{{2'b00, address}, 8'hA5, 8'h5A, 8'h0F, 8'hF0};
    ring_frame(bytes, FRAME_ENUMERATE, 8'h00, 8'h00, 16'h0000, 1'b0, 1'b1, status);
    chip_address = int'(address);
  endtask

  task automatic ring_reset(input int ring_cycles);
    wait (ring_head == ring_tail);
    @(posedge ring_clk);
    #5;
    ring_rst_n = 1'b0;
    ring_abort();
    repeat (ring_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // Returns just after the second edge, so that the next frame is sampled on
    // the first edge with the synchronized reset released.
    repeat (2) @(posedge ring_clk);
    #1;
  endtask

  task automatic ring_core_reset_access(input int command, input logic [7:0] register,
                                        input logic [15:0] data);
    logic [7:0] bytes [5];
    int number;
    int last_byte;
    logic [7:0] first;
    first = chip_byte(command);
    bytes = '{first, register, data[15:8], data[7:0], 8'h00};
    number = frame_enqueue(bytes, FRAME_ANSWER, STATUS_ACCEPTED, 8'hF0, 16'h0000, 1'b0);
    last_byte = frame_start[number % FRAME_BUFFER] + (command == COMMAND_WRITE ? 3 : 1);
    wait (ring_head > last_byte);
    @(posedge ring_clk);
    #1;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    stop_sources();
    core_reset_hold = SHORT_RESET_CYCLES;
    core_reset_release();
    frame_wait(number);
    if (command == COMMAND_READ) begin
      read_pending = 1'b0;
      read_forbidden = 1'b1;
    end
  endtask

  // A core reset asserted while core_clk is stopped low, with the ring
  // running. Once the synchronizer has had a few ring cycles, a POLL and a
  // WRITE must both be refused with CORE_RESET alone. The clock then returns
  // and the reset is released.
  task automatic ring_stopped_clock_reset(input logic [7:0] register, input logic [15:0] data,
                                          input int ring_cycles);
    logic [7:0] status;
    @(negedge core_clk);
    core_clock_running = 1'b0;
    #(period_ns);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    stop_sources();
    if (read_pending) read_maybe_dropped = 1'b1;
    repeat (ring_cycles) @(posedge ring_clk);
    ring_access(COMMAND_POLL, 8'h00, 16'h0000, STATUS_CORE_RESET, 8'hF0, status);
    ring_access(COMMAND_WRITE, register, data, STATUS_CORE_RESET, 8'hF0, status);
    core_clock_running = 1'b1;
    core_reset_hold = SHORT_RESET_CYCLES;
    core_reset_release();
  endtask

  // A register access under way while ring_clk stops low, then a core
  // reset and its sweep with core_clk running. Mode 1 starts a WRITE and
  // mode 2 a READ of the register, and ring_clk stops after the frame's last
  // byte, with the request up. Mode 3 lets a READ complete, so that its data
  // waits for a frame, and then stops ring_clk. The reset drops the access
  // and the read data. Once ring_clk has run again for a few cycles, an
  // answer without BUSY or CORE_RESET must come within a few polls, and no
  // answer may carry READ_VALID.
  task automatic ring_clock_stopped_access(input logic [7:0] register, input logic [15:0] data,
                                           input int mode);
    logic [7:0] status;
    logic [7:0] bytes [5];
    int number;
    logic [7:0] first;
    first = chip_byte(mode == 1 ? COMMAND_WRITE : COMMAND_READ);
    bytes = '{first, register, data[15:8], data[7:0], 8'h00};
    number = frame_enqueue(bytes, FRAME_ANSWER, STATUS_ACCEPTED, 8'hF0, 16'h0000, 1'b0);
    if (mode == 3) begin
      frame_wait(number);
      repeat (20) @(posedge ring_clk);
    end else begin
      wait (ring_head > frame_start[number % FRAME_BUFFER] + 4);
    end
    @(posedge ring_clk);
    #1;
    ring_clock_running = 1'b0;
    frame_wait(number);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    stop_sources();
    read_pending = 1'b0;
    read_maybe_dropped = 1'b0;
    read_forbidden = mode != 1;
    core_reset_hold = SHORT_RESET_CYCLES;
    core_reset_release();
    check_sweep();
    repeat (100) @(negedge core_clk);
    ring_restart = 1'b1;
    ring_clock_running = 1'b1;
    repeat (RING_RESTART_CYCLES) @(posedge ring_clk);
    for (int poll = 0; poll < RING_RESTART_POLLS; poll++) begin
      ring_access(COMMAND_POLL, 8'h00, 16'h0000, 8'h00, 8'h00, status);
      if ((status & (STATUS_BUSY | STATUS_CORE_RESET)) == 0) break;
      if (poll == RING_RESTART_POLLS - 1) begin
        fail($sformatf("ring: status %h %0d polls after ring_clk restarted", status, RING_RESTART_POLLS));
      end
    end
    ring_restart = 1'b0;
  endtask

  task automatic ring_reset_access(input logic [7:0] register, input logic [15:0] data);
    logic [7:0] bytes [5];
    int number;
    logic [7:0] first;
    first = chip_byte(COMMAND_WRITE);
    bytes = '{first, register, data[15:8], data[7:0], 8'h00};
    number = frame_enqueue(bytes, FRAME_ANSWER, STATUS_ACCEPTED, 8'hF0, 16'h0000, 1'b0);
    frame_wait(number);
    #2;
    ring_rst_n = 1'b0;
    ring_abort();
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #1;
  endtask

  // A counter cleared in the cycle of a count. A stream of dropped beats
  // counts once per cycle. A READ of the counter and a WRITE that clears it
  // go out a whole number of core cycles apart, so the two accesses reach
  // the core the same number of cycles after their frames, and the counter
  // left at the end must then make up the stream with the READ and that
  // distance. A write that lost the count of its own cycle comes one short.
  task automatic counter_race(input logic [7:0] register, input int total, input int spacing);
    logic [7:0] bytes [5];
    logic [7:0] first;
    int count_start;
    int first_cycle;
    int last_cycle;
    int read_number;
    int write_number;
    int final_number;
    int distance;
    real apart;
    logic [15:0] counted;
    logic [15:0] remaining;

    count_start = transfer_count[IN_BS];
    wait (transfer_count[IN_BS] > count_start);
    first_cycle = transfer_last[IN_BS];
    wait (transfer_count[IN_BS] >= count_start + 100);

    read_capture = 1'b1;
    captured_valid = 1'b0;
    first = chip_byte(COMMAND_READ);
    bytes = '{first, register, 8'h00, 8'h00, 8'h00};
    read_number = frame_enqueue(bytes, FRAME_ANSWER, STATUS_ACCEPTED, 8'hF0, 16'h0000, 1'b0);
    while (ring_tail < frame_start[read_number % FRAME_BUFFER] + spacing) begin
      ring_transmit[ring_tail % RING_BUFFER] = 9'h000;
      ring_tail++;
    end
    first = chip_byte(COMMAND_WRITE);
    bytes = '{first, register, 8'h00, 8'h00, 8'h00};
    write_number = frame_enqueue(bytes, FRAME_ANSWER, STATUS_ACCEPTED | STATUS_READ_VALID, 8'hF0,
                                 16'h0000, 1'b1);
    frame_wait(write_number);
    counted = captured_value;
    if (!captured_valid) fail("counter race: the WRITE frame did not return the READ's data");

    apart = ring_byte_time[frame_start[write_number % FRAME_BUFFER] % RING_BUFFER]
          - ring_byte_time[frame_start[read_number % FRAME_BUFFER] % RING_BUFFER];
    distance = $rtoi(apart / period_ns + 0.5);
    if (apart - real'(distance) * period_ns > 0.001 || real'(distance) * period_ns - apart > 0.001) begin
      fail($sformatf("counter race: frames %0.3f ns apart, not a whole number of core cycles", apart));
    end

    wait (transfer_count[IN_BS] >= count_start + total);
    last_cycle = transfer_last[IN_BS];
    if (last_cycle - first_cycle + 1 != total) begin
      fail($sformatf("counter race: %0d beats over %0d cycles, the stream had gaps", total,
                     last_cycle - first_cycle + 1));
    end
    repeat (20) @(negedge core_clk);

    captured_valid = 1'b0;
    first = chip_byte(COMMAND_READ);
    bytes = '{first, register, 8'h00, 8'h00, 8'h00};
    final_number = frame_enqueue(bytes, FRAME_ANSWER, STATUS_ACCEPTED, 8'hF0, 16'h0000, 1'b0);
    frame_wait(final_number);
    ring_settle();
    remaining = captured_value;
    read_capture = 1'b0;
    if (!captured_valid) fail("counter race: the last READ returned no data");

    $display("counter race: %0d counts, read %0d, cleared %0d cycles later, %0d left", total,
             counted, distance, remaining);
    if (counted == 0 || remaining == 0) begin
      fail("counter race: the READ or the WRITE fell outside the stream");
    end else if (int'(counted) + distance + int'(remaining) != total) begin
      fail($sformatf("counter race: read %0d + %0d cycles + %0d left is not the %0d counts",
                     counted, distance, remaining, total));
    end
  endtask

  // Ring traffic in the background, so that idle windows keep the ring running

  initial begin
    logic [7:0] status;
    logic [7:0] bytes [5];
    logic [7:0] first;
    int turn;
    turn = 0;
    forever begin
      wait (ring_background && ring_owner == 0 && chip_address >= 0);
      ring_owner = 2;
      if (turn % 2 == 0) begin
        first = chip_byte(COMMAND_POLL);
        bytes = '{first, 8'h00, 8'h00, 8'h00, 8'h00};
        ring_frame(bytes, FRAME_ANSWER, 8'h00, 8'h00, 16'h0000, 1'b0, 1'b1, status);
      end else begin
        bytes = '{{2'b10, chip_address[5:0] ^ 6'h2A}, 8'h02, 8'h13, 8'h57, 8'h9B};
        ring_frame(bytes, FRAME_FORWARD, 8'h00, 8'h00, 16'h0000, 1'b0, 1'b1, status);
      end
      turn++;
      ring_owner = 0;
      repeat (3) @(negedge ring_clk);
    end
  end

  // Figures

  task automatic print_figures();
    int latency;
    latency = latency_max[OUT_USER] > latency_max[OUT_BS] ? latency_max[OUT_USER] : latency_max[OUT_BS];
    $display("latency DL %0d cycles, UL %0d cycles", latency_max[OUT_USER], latency_max[OUT_BS]);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE sample_interval_cycles %0d", interval_max);
    if (latency == 0 || latency > LATENCY_BOUND) fail($sformatf("latency %0d cycles, bound %0d", latency, LATENCY_BOUND));
    if (interval_max == 0 || interval_max > INTERVAL_BOUND) begin
      fail($sformatf("sample interval %0d cycles, bound %0d", interval_max, INTERVAL_BOUND));
    end
  endtask

  function automatic string mark_name(input int mark);
    case (mark)
      0: return "load_start_ns";
      1: return "load_end_ns";
      2: return "idle_start_ns";
      default: return "idle_end_ns";
    endcase
  endfunction

  // Schedule

  task automatic run_operation(input logic [95:0] operation);
    int code;
    int arg0;
    logic [31:0] arg1;
    logic [31:0] arg2;
    logic [7:0] status;
    logic [7:0] bytes [5];
    int number;
    int flags;
    int port;
    int reference;
    code = int'(operation[95:80]);
    arg0 = int'(operation[79:64]);
    arg1 = operation[63:32];
    arg2 = operation[31:0];
    case (code)
      OP_WAIT_CYCLES: repeat (int'(arg1)) @(negedge core_clk);
      OP_WAIT_OUTPUTS: while (outputs_done < int'(arg1)) @(negedge core_clk);
      OP_WAIT_INPUT: while (sent[arg0] < int'(arg1)) @(negedge core_clk);
      OP_WAIT_READY: do @(negedge core_clk); while (!input_ready(arg0));
      OP_RELEASE: released[arg0] = int'(arg1);
      OP_PACE: begin
        if (pace_left[arg0] == 0) pace_next[arg0] = cycle;
        pace_left[arg0] += int'(arg1);
        pace_beats[arg0] = int'(arg2[31:16]);
        pace_interval[arg0] = int'(arg2[15:0]);
        lag_max[arg0] = 0;
      end
      OP_STROBE: begin
        @(negedge core_clk);
        tdd_uplink = arg0[0];
        tdd_strobe = 1'b1;
        strobe_cycle = cycle + 1;
        @(negedge core_clk);
        tdd_strobe = 1'b0;
      end
      OP_SINK: begin
        sink_mode[arg0] = int'(arg1);
        sink_parameter[arg0] = int'(arg2);
        sink_until[arg0] = int'(arg1) == SINK_STALL_LAST ? cycle : cycle + int'(arg2);
      end
      OP_CORE_RESET: begin
        core_reset_hold = int'(arg1);
        if ((arg0 & RESET_GLITCH) != 0) begin
          core_reset_glitch();
        end else begin
          core_reset_assert(arg0, int'(arg2));
          if ((arg0 & RESET_HOLD) == 0) core_reset_release();
        end
      end
      OP_CORE_RELEASE: core_reset_release();
      OP_RING_RESET: begin
        ring_acquire();
        ring_reset(int'(arg1));
        ring_release();
      end
      OP_SEGMENT: begin
        if (arg0 < 3) begin
          sent[arg0] = int'(arg1);
          released[arg0] = int'(arg1);
        end else if (arg0 < 5) begin
          output_pointer[arg0 - 3] = int'(arg1);
        end else begin
          outputs_done = 0;
        end
      end
      OP_RING_FRAME: begin
        flags = arg0 >> 8;
        bytes = '{arg0[7:0], arg1[31:24], arg1[23:16], arg1[15:8], arg1[7:0]};
        if (ring_owner != 1) ring_acquire();
        ring_frame(bytes, flags & 3, arg2[15:8], arg2[7:0], arg2[31:16],
                   (flags & FRAME_BACK_TO_BACK) != 0, (flags & FRAME_NO_WAIT) == 0, status,
                   (flags >> FRAME_LENGTH_SHIFT) == 0 ? 5 : flags >> FRAME_LENGTH_SHIFT);
        if ((flags & 3) == FRAME_ENUMERATE) chip_address = int'(arg0[5:0]);
        if ((flags & FRAME_NO_WAIT) == 0) ring_release();
      end
      OP_RING_SETTLE: begin
        ring_acquire();
        ring_settle();
        ring_release();
      end
      OP_RING_READ: begin
        ring_acquire();
        ring_read(arg0[7:0], arg1, arg2);
        ring_release();
      end
      OP_RING_WRITE: begin
        ring_acquire();
        ring_write(arg0[7:0], arg1[15:0]);
        ring_release();
      end
      OP_RING_ENUMERATE: begin
        ring_acquire();
        ring_enumerate(arg0[5:0]);
        ring_release();
      end
      OP_RING_BACKGROUND: ring_background = arg0[0];
      OP_RING_WAIT_CLEAR: begin
        ring_acquire();
        ring_wait_clear();
        ring_release();
      end
      OP_RING_CORE_RESET_ACCESS: begin
        ring_acquire();
        ring_core_reset_access(arg0, arg1[7:0], arg2[15:0]);
        ring_release();
      end
      OP_RING_RESET_ACCESS: begin
        ring_acquire();
        ring_reset_access(arg0[7:0], arg1[15:0]);
        ring_release();
      end
      OP_MARK: $display("FIGURE %s %0d", mark_name(arg0), $rtoi($realtime));
      OP_CHECK_READY: begin
        @(negedge core_clk);
        if (input_ready(arg0) != arg1[0]) fail($sformatf("input %0d ready is %b", arg0, input_ready(arg0)));
      end
      OP_CHECK_LAG: begin
        $display("input %0d fell behind its pace by up to %0d cycles", arg0, lag_max[arg0]);
        if (lag_max[arg0] > int'(arg1)) begin
          fail($sformatf("input %0d fell behind its pace by %0d cycles", arg0, lag_max[arg0]));
        end
      end
      OP_CHECK_QUIET: begin
        repeat (int'(arg1)) begin
          @(negedge core_clk);
          if (bs_out_valid || user_out_valid) fail("output valid with no result expected");
        end
      end
      OP_CHECK_SWEEP: check_sweep();
      OP_FIGURES: print_figures();
      OP_REPEAT: repeat_left[arg0] = int'(arg1) - 1;
      OP_RELEASE_AT: begin
        port = arg0 & 'hF;
        release_count[port] = int'(arg1);
        release_kind[port] = (arg0 >> 8) & 'hF;
        release_port[port] = (arg0 >> 4) & 'hF;
        release_index[port] = int'(arg2[31:8]);
        release_offset[port] = int'(arg2[7:0]);
        release_armed[port] = 1'b1;
        wait (!release_armed[port]);
      end
      OP_STROBE_AT: begin
        do begin
          @(negedge core_clk);
          reference = reference_cycle((arg0 >> 8) & 'hF, (arg0 >> 4) & 'hF, int'(arg2[31:8]));
        end while (reference < 0 || cycle < reference + int'(arg2[7:0]) - 1);
        if (cycle != reference + int'(arg2[7:0]) - 1) fail("strobe placed too late");
        for (int pulse = 0; pulse < (arg0 & 'h3); pulse++) begin
          tdd_uplink = arg0[2 + pulse];
          tdd_strobe = 1'b1;
          strobe_cycle = cycle + 1;
          @(negedge core_clk);
        end
        tdd_strobe = 1'b0;
      end
      OP_CHECK_OUTPUT_AT: begin
        while (outputs_done < int'(arg1)) @(negedge core_clk);
        reference = reference_cycle((arg0 >> 8) & 'hF, (arg0 >> 4) & 'hF, int'(arg2[31:8]));
        if (reference < 0 || output_done_cycle[arg1] != reference + int'(arg2[7:0])) begin
          fail($sformatf("output %0d done on cycle %0d, %0d cycles after its reference, not %0d",
                         arg1, output_done_cycle[arg1], output_done_cycle[arg1] - reference,
                         arg2[7:0]));
        end
      end
      OP_CHECK_READY_AT: begin
        do begin
          @(negedge core_clk);
          reference = reference_cycle((arg0 >> 8) & 'hF, (arg0 >> 4) & 'hF, int'(arg2[31:8]));
        end while (reference < 0 || cycle < reference + int'(arg2[7:0]) - 1);
        if (cycle != reference + int'(arg2[7:0]) - 1) fail("ready check placed too late");
        else if (input_ready(arg0 & 'hF) != arg1[0]) begin
          fail($sformatf("input %0d ready is %b on cycle %0d", arg0 & 'hF, input_ready(arg0 & 'hF),
                         cycle + 1));
        end
      end
      OP_CORE_RESET_AT: begin
        do begin
          @(negedge core_clk);
          reference = reference_cycle((arg0 >> 8) & 'hF, (arg0 >> 4) & 'hF, int'(arg2[31:8]));
        end while (reference < 0 || cycle < reference + int'(arg2[7:0]) - 1);
        if (cycle != reference + int'(arg2[7:0]) - 1) fail("core reset placed too late");
        core_reset_glitch(1'b1);
      end
      OP_RING_STOPPED_CLOCK_RESET: begin
        ring_acquire();
        ring_stopped_clock_reset(arg0[7:0], arg1[15:0], int'(arg2));
        ring_release();
      end
      OP_RING_CLOCK_STOPPED_ACCESS: begin
        ring_acquire();
        ring_clock_stopped_access(arg0[7:0], arg1[15:0], int'(arg2));
        ring_release();
      end
      OP_COUNTER_RACE: begin
        ring_acquire();
        counter_race(arg0[7:0], int'(arg1), int'(arg2));
        ring_release();
      end
      default: fail($sformatf("unknown operation %h", code));
    endcase
  endtask

  function automatic bit load_case();
    int port;
    int entry;
    if (!$value$plusargs("test=%s", test_name)) return 1'b0;
    case_directory = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < 8; index++) sizes[index] = 32'h0;
    $readmemh({case_directory, "sizes.hex"}, sizes);
    if (sizes[5] == 0) return 1'b0;
    $readmemh({case_directory, "bs_in.hex"}, bs_beats);
    $readmemh({case_directory, "user_in.hex"}, user_beats);
    $readmemh({case_directory, "snapshot.hex"}, snapshot_beats);
    $readmemh({case_directory, "bs_out.hex"}, expected_bs);
    $readmemh({case_directory, "user_out.hex"}, expected_user);
    $readmemh({case_directory, "schedule.hex"}, schedule);
    if (sizes[7] > MAX_ALTERNATIVES) return 1'b0;
    if (sizes[7] != 0) begin
      $readmemh({case_directory, "alternatives.hex"}, alternatives);
      for (int index = 0; index < int'(sizes[7]); index++) begin
        port = int'(alternatives[index][159]);
        entry = int'(alternatives[index][158:128]);
        if (entry >= MAX_OUTPUTS) return 1'b0;
        alternative_valid[port][entry] = 1'b1;
        alternative_beat[port][entry] = alternatives[index][127:0];
      end
    end
    input_total = '{int'(sizes[0]), int'(sizes[1]), int'(sizes[2])};
    output_total = '{int'(sizes[3]), int'(sizes[4])};
    operation_total = int'(sizes[5]);
    return 1'b1;
  endfunction

  initial begin
    for (int port = 0; port < 3; port++) begin
      for (int index = 0; index < MAX_BEATS; index++) begin
        sent_cycle[port][index] = 0;
        pace_release[port][index] = 0;
      end
    end
    for (int index = 0; index < RING_BUFFER; index++) begin
      ring_transmit[index] = 9'h000;
      ring_receive[index] = 8'h00;
      ring_byte_cycle[index] = 0;
      ring_core_reset_allowed[index] = 1'b0;
      ring_core_reset_required[index] = 1'b0;
    end
    output_held = '{128'h0, 128'h0};
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < MAX_OUTPUTS; index++) begin
        alternative_valid[port][index] = 1'b0;
        alternative_beat[port][index] = '0;
      end
    end
    for (int index = 0; index <= MAX_OUTPUTS; index++) output_done_cycle[index] = 0;

    if (!load_case()) begin
      $display("no case: give +test=NAME with tests/cases/NAME/ present");
      $display("BENCH FAIL");
      $error("no case");
      $finish;
    end
    $display("case %s: %0d operations", test_name, operation_total);

    // Both resets low from the start, the ring released first
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;

    for (operation_index = 0; operation_index < operation_total; operation_index++) begin
      if (int'(schedule[operation_index][95:80]) == OP_END) break;
      run_operation(schedule[operation_index]);
    end

    for (int port = 0; port < 3; port++) begin
      if (sent[port] != released[port] || released[port] > input_total[port]) begin
        fail($sformatf("input %0d: %0d of %0d released beats taken", port, sent[port], released[port]));
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (output_pointer[port] != output_total[port]) begin
        fail($sformatf("%s: %0d of %0d expected beats seen", port_name(port),
                       output_pointer[port], output_total[port]));
      end
    end
    $display("%0d core cycles, %0d BS and %0d user output beats checked", cycle,
             output_pointer[OUT_BS], output_pointer[OUT_USER]);
    if (errors == 0) $display("BENCH PASS");
    else $error("%0d errors", errors);
    $finish;
  end

  // Watchdog

  initial begin
    wait (operation_total > 0);
    #(real'(sizes[6]) * 1000.0);
    fail($sformatf("watchdog: the case did not end within %0d us", sizes[6]));
    $finish;
  end

endmodule
