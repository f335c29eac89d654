// Direction switching. When the requested direction differs from the running
// one, the running side closes at its next period boundary, or after 35 ready
// cycles for a partial BS period, which the port then discards. The scheduler
// runs 256 zero slots in the old direction, and at the last one the request is
// compared again to pick the side that opens.
module direction_control
  import emulator_pkg::*;
(
  input  logic core_clk,
  input  logic reset,
  input  logic sweep_active,

  // Direction request
  input  logic tdd_strobe,
  input  logic tdd_uplink,

  // Ports
  input  logic bs_ready,
  input  logic bs_closed,
  input  logic user_closed,
  output logic bs_open,
  output logic bs_closing_window,
  output logic bs_window_last,
  output logic user_open,

  // Drain slots
  input  logic drain_start,
  output logic draining,

  // Status
  output logic running_uplink,
  output logic requested_uplink,
  output logic input_open
);

  typedef enum logic [1:0] {
    STATE_OPEN,
    STATE_CLOSING,
    STATE_DRAINING
  } state_t;

  localparam int WINDOW_WIDTH = $clog2(PARTIAL_PERIOD_CYCLES + 1);
  localparam logic [WINDOW_WIDTH-1:0] WINDOW_END = WINDOW_WIDTH'(PARTIAL_PERIOD_CYCLES);
  localparam int DRAIN_WIDTH = $clog2(DRAIN_SLOTS);

  state_t                  state;
  logic [WINDOW_WIDTH-1:0] window_count;
  logic [DRAIN_WIDTH-1:0]  drain_count;
  logic                    running_closed;
  logic                    closing;

  assign running_closed = running_uplink ? user_closed : bs_closed;
  assign closing = state == STATE_CLOSING;

  // Requested direction
  always_ff @(posedge core_clk) begin
    if (reset) begin
      requested_uplink <= 1'b0;
    end else if (tdd_strobe) begin
      requested_uplink <= tdd_uplink;
    end
  end

  // Close, drain and compare
  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= STATE_OPEN;
      running_uplink <= 1'b0;
      window_count <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        STATE_OPEN: begin
          if (requested_uplink != running_uplink) begin
            state <= STATE_CLOSING;
          end
          window_count <= '0;
        end
        STATE_CLOSING: begin
          if (running_closed) begin
            state <= STATE_DRAINING;
          end
          if (bs_ready & (window_count != WINDOW_END)) begin
            window_count <= window_count + 1'b1;
          end
          drain_count <= '0;
        end
        STATE_DRAINING: begin
          if (drain_start) begin
            drain_count <= drain_count + 1'b1;
            if (drain_count == '1) begin
              state <= STATE_OPEN;
              if (requested_uplink != running_uplink) begin
                running_uplink <= !running_uplink;
              end
            end
          end
        end
        default: begin
          state <= STATE_OPEN;
        end
      endcase
    end
  end

  // Port controls
  assign input_open = (state == STATE_OPEN) & !sweep_active;
  assign draining = state == STATE_DRAINING;
  assign bs_open = input_open & !running_uplink;
  assign user_open = input_open & running_uplink;
  assign bs_closing_window = closing & !running_uplink & !sweep_active & (window_count != WINDOW_END);
  assign bs_window_last = closing & !running_uplink & (window_count == WINDOW_END - 1'b1);

endmodule
