// Slot admission and the sample buses. A port admits a data slot itself,
// against the admit_allowed flags set here two cycles ahead, and reports it one
// cycle later, while drain slots are admitted here. Every slot then counts in
// the slot index, takes an output credit and leaves on the free-clock sample
// bus register beside each slice with its token.
module period_scheduler
  import emulator_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   reset,
  input  logic                                   sweep_active,

  // Stored beats from the ports
  input  logic                                   bs_beat_valid,
  input  logic [1:0]                             bs_beat_index,
  input  logic [SAMPLE_BUS_WIDTH-1:0]            bs_beat_data,
  input  logic                                   bs_period_admitted,
  input  logic                                   user_beat_valid,
  input  logic [SAMPLE_BUS_WIDTH-1:0]            user_beat_data,
  input  logic                                   user_period_admitted,

  // Direction
  input  logic                                   running_uplink,
  input  logic                                   draining,

  // Output credits
  input  logic                                   bs_period_released,
  input  logic                                   user_period_released,
  output logic                                   admit_allowed_downlink,
  output logic                                   admit_allowed_uplink,

  // Slots, steps and pages
  input  logic                                   set_started,
  output logic                                   drain_start,
  output logic                                   step_request,
  output logic                                   page,
  output logic [REGISTER_WIDTH-1:0]              slot_index,
  output logic                                   downlink_in_flight,
  output logic                                   uplink_in_flight,

  // Sample bus registers, one per slice
  output logic [SLICES-1:0][SAMPLE_BUS_WIDTH-1:0] sample_data,
  output logic [SLICES-1:0][LANES-1:0]           sample_load,
  output logic [SLICES-1:0]                      slot_start,
  output logic [SLICES-1:0]                      slot_uplink,
  output logic [SLICES-1:0]                      slot_page,
  output logic [SLICES-1:0]                      slot_zero
);

  localparam int STEP_BITS = $clog2(STEP_SLOTS);
  localparam int ELAPSED_WIDTH = $clog2(SLOT_CYCLES + 1);
  localparam logic [ELAPSED_WIDTH-1:0] SPACING = ELAPSED_WIDTH'(SLOT_CYCLES);
  localparam logic [ELAPSED_WIDTH-1:0] ADMIT_LEAD = ELAPSED_WIDTH'(SLOT_CYCLES - 2);
  localparam logic [1:0] CREDITS = 2'(OUTPUT_PERIODS);

  // A slot stays in flight from its sample bus cycle (E1) to its output
  // register (E44), with one cycle of margin.
  localparam int FLIGHT_CYCLES = 45;
  localparam int FLIGHT_WIDTH = $clog2(FLIGHT_CYCLES + 1);

  logic                     slot_event;
  logic                     event_uplink;
  logic                     swap_now;
  logic                     token_page;
  logic                     swap_armed;
  logic [ELAPSED_WIDTH-1:0] elapsed;
  logic [ELAPSED_WIDTH-1:0] elapsed_next;
  logic [1:0]               user_credits;
  logic [1:0]               user_credits_next;
  logic [1:0]               bs_credits;
  logic [1:0]               bs_credits_next;
  logic                     drain_credit;
  logic                     drain_now;
  logic [FLIGHT_WIDTH-1:0]  downlink_flight;
  logic [FLIGHT_WIDTH-1:0]  uplink_flight;

  // Slot events
  assign slot_event = bs_period_admitted | user_period_admitted | drain_start;
  assign event_uplink = drain_start ? running_uplink : user_period_admitted;
  assign swap_now = swap_armed & (slot_index[STEP_BITS-1:0] == STEP_BITS'(PAGE_SWAP_SLOT));
  assign token_page = page ^ swap_now;

  // Spacing, counted from the admission edge of the last slot. A data slot
  // arrives here one cycle after its admission and a drain slot one cycle
  // after its decision, and both restart the count at 1.
  assign elapsed_next = slot_event ? ELAPSED_WIDTH'(1)
                                   : ((elapsed == SPACING) ? elapsed : elapsed + 1'b1);

  // Output credits
  assign user_credits_next = user_credits + 2'(slot_event & !event_uplink) - 2'(user_period_released);
  assign bs_credits_next = bs_credits + 2'(slot_event & event_uplink) - 2'(bs_period_released);
  assign drain_credit = running_uplink ? (bs_credits != CREDITS) : (user_credits != CREDITS);

  // Drain slot decision
  assign drain_now = draining & !sweep_active & !slot_event & drain_credit &
                     (elapsed >= SPACING - 1'b1);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      elapsed <= SPACING;
      user_credits <= 2'd0;
      bs_credits <= 2'd0;
      drain_start <= 1'b0;
      admit_allowed_downlink <= 1'b0;
      admit_allowed_uplink <= 1'b0;
    end else begin
      elapsed <= elapsed_next;
      user_credits <= user_credits_next;
      bs_credits <= bs_credits_next;
      drain_start <= drain_now;
      // The flags cover a transfer two edges later. The ports themselves
      // block the two edges after their admissions, which this block has
      // not seen yet.
      admit_allowed_downlink <= !sweep_active & !drain_now & (elapsed_next >= ADMIT_LEAD) &
                                (user_credits_next != CREDITS);
      admit_allowed_uplink <= !sweep_active & !drain_now & (elapsed_next >= ADMIT_LEAD) &
                              (bs_credits_next != CREDITS);
    end
  end

  // Slot index, steps and page swaps
  always_ff @(posedge core_clk) begin
    if (reset) begin
      slot_index <= '0;
      step_request <= 1'b0;
      page <= 1'b0;
      swap_armed <= 1'b0;
    end else begin
      step_request <= slot_event & (slot_index[STEP_BITS-1:0] == '0);
      if (slot_event) begin
        slot_index <= slot_index + 1'b1;
        page <= token_page;
      end
      if (slot_event & swap_now) begin
        swap_armed <= 1'b0;
      end
      if (set_started) begin
        swap_armed <= 1'b1;
      end
    end
  end

  // Slots in flight, for the clock gates. Each flag is a register that is
  // high exactly while its count is not zero, because it crosses the die.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      downlink_flight <= '0;
      uplink_flight <= '0;
      downlink_in_flight <= 1'b0;
      uplink_in_flight <= 1'b0;
    end else begin
      if (slot_event & !event_uplink) begin
        downlink_flight <= FLIGHT_WIDTH'(FLIGHT_CYCLES);
      end else if (downlink_flight != '0) begin
        downlink_flight <= downlink_flight - 1'b1;
      end
      if (slot_event & event_uplink) begin
        uplink_flight <= FLIGHT_WIDTH'(FLIGHT_CYCLES);
      end else if (uplink_flight != '0) begin
        uplink_flight <= uplink_flight - 1'b1;
      end
      downlink_in_flight <= (slot_event & !event_uplink) | (downlink_flight > FLIGHT_WIDTH'(1));
      uplink_in_flight <= (slot_event & event_uplink) | (uplink_flight > FLIGHT_WIDTH'(1));
    end
  end

  // Sample bus registers
  logic [LANES-1:0]  lane_load;
  logic [SLICES-1:0] bus_uplink;

  always_comb begin
    lane_load = '0;
    if (bs_beat_valid) begin
      lane_load[bs_beat_index] = 1'b1;
    end
    if (user_beat_valid) begin
      lane_load = '1;
    end
  end

  // One copy stands beside each slice, and keep stops synthesis from merging
  // the copies. Each copy selects with a direction flop of its own, so the
  // select stands beside the slice and the buses from both die edges are bare
  // wire. The copy lags running_uplink by one cycle, which is safe because
  // the new side transfers its first beat two cycles after a switch at the
  // earliest. A port register holds its beat for one cycle only, and the
  // data copies load on every edge.
  for (genvar k = 0; k < SLICES; k++) begin : gen_sample_bus
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (reset) begin
        sample_load[k] <= '0;
        slot_start[k] <= 1'b0;
        slot_uplink[k] <= 1'b0;
        slot_page[k] <= 1'b0;
        slot_zero[k] <= 1'b0;
      end else begin
        sample_load[k] <= lane_load;
        slot_start[k] <= slot_event;
        if (slot_event) begin
          slot_uplink[k] <= event_uplink;
          slot_page[k] <= token_page;
          slot_zero[k] <= drain_start;
        end
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      bus_uplink[k] <= running_uplink;
      sample_data[k] <= bus_uplink[k] ? user_beat_data : bs_beat_data;
    end
  end

endmodule
