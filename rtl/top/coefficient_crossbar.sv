// Coefficient crossbar. Tap n = ((u * 16 + b) * 8) + t goes to the DL word of
// slice u, lane b / 4, stream b % 4 and to the UL word of slice b / 4, lane
// b % 4, stream u in the same cycle. Each slice has a registered write
// port beside its north pins, which carries both targets.
module coefficient_crossbar
  import emulator_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,

  // Interpolated taps
  input  logic                        tap_valid,
  input  logic [$clog2(SET_TAPS)-1:0] tap_number,
  input  logic [ENTRY_WIDTH-1:0]      tap_entry,
  input  logic                        tap_page,

  // Slice write ports
  output logic [SLICES-1:0][ENTRY_WIDTH-1:0] coef_data,
  output logic [SLICES-1:0][2:0]      coef_tap,
  output logic [SLICES-1:0]           coef_page,
  output logic [SLICES-1:0]           coef_dl_enable,
  output logic [SLICES-1:0][1:0]      coef_dl_lane,
  output logic [SLICES-1:0][1:0]      coef_dl_stream,
  output logic [SLICES-1:0]           coef_ul_enable,
  output logic [SLICES-1:0][1:0]      coef_ul_lane,
  output logic [SLICES-1:0][1:0]      coef_ul_stream,
  output logic                        busy,
  output logic                        busy_next
);

  logic [1:0] user;
  logic [3:0] bs;
  logic [2:0] tap;

  logic [SLICES-1:0] downlink_hit;
  logic [SLICES-1:0] uplink_hit;

  assign {user, bs, tap} = tap_number;

  for (genvar k = 0; k < SLICES; k++) begin : gen_write_port
    assign downlink_hit[k] = tap_valid & (user == 2'(k));
    assign uplink_hit[k] = tap_valid & (bs[3:2] == 2'(k));

    always_ff @(posedge clock) begin
      if (reset) begin
        coef_dl_enable[k] <= 1'b0;
        coef_ul_enable[k] <= 1'b0;
      end else begin
        coef_dl_enable[k] <= downlink_hit[k];
        coef_ul_enable[k] <= uplink_hit[k];
      end
    end

    always_ff @(posedge clock) begin
      if (downlink_hit[k] | uplink_hit[k]) begin
        coef_data[k] <= tap_entry;
        coef_tap[k] <= tap;
        coef_page[k] <= tap_page;
        coef_dl_lane[k] <= bs[3:2];
        coef_dl_stream[k] <= bs[1:0];
        coef_ul_lane[k] <= bs[1:0];
        coef_ul_stream[k] <= user;
      end
    end
  end

  // Busy is a register of its own, set from the next values of the enables,
  // so that no reduction of the enables crosses the die to the clock control.
  assign busy_next = |{downlink_hit, uplink_hit};

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

endmodule
