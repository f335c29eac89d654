// The write port is captured in flops next to the pins and decoded on the
// next edge into masked writes of the lanes' coefficient banks. The DL target
// writes bits 31:0 and the UL target bits 63:32 of its word, and a lane named
// by both takes a single write with both halves. During the zero sweep the
// decode is replaced by an all-lanes write of zeros.
module slice_coefficient_write
  import emulator_pkg::*;
(
  input  logic                                            clock,
  input  logic                                            reset_n,

  // Write port pins
  input  logic [ENTRY_WIDTH-1:0]                          coef_data,
  input  logic [2:0]                                      coef_tap,
  input  logic                                            coef_page,
  input  logic                                            coef_dl_enable,
  input  logic [1:0]                                      coef_dl_lane,
  input  logic [1:0]                                      coef_dl_stream,
  input  logic                                            coef_ul_enable,
  input  logic [1:0]                                      coef_ul_lane,
  input  logic [1:0]                                      coef_ul_stream,

  // Zero sweep
  input  logic                                            sweep,
  input  logic [COEFFICIENT_ADDRESS_WIDTH-1:0]            sweep_address,

  // Bank writes
  output logic [LANES-1:0]                                write_enable,
  output logic [LANES-1:0][COEFFICIENT_ADDRESS_WIDTH-1:0] write_address,
  output logic [MEMORY_WIDTH-1:0]                         write_data,
  output logic [LANES-1:0][MEMORY_WIDTH-1:0]              write_mask
);

  // Pin capture
  logic [ENTRY_WIDTH-1:0] data;
  logic [2:0]             tap;
  logic                   page;
  logic                   downlink_enable;
  logic [1:0]             downlink_lane;
  logic [1:0]             downlink_stream;
  logic                   uplink_enable;
  logic [1:0]             uplink_lane;
  logic [1:0]             uplink_stream;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      downlink_enable <= 1'b0;
      uplink_enable <= 1'b0;
    end else begin
      downlink_enable <= coef_dl_enable;
      uplink_enable <= coef_ul_enable;
    end
  end

  always_ff @(posedge clock) begin
    data <= coef_data;
    tap <= coef_tap;
    page <= coef_page;
    downlink_lane <= coef_dl_lane;
    downlink_stream <= coef_dl_stream;
    uplink_lane <= coef_ul_lane;
    uplink_stream <= coef_ul_stream;
  end

  // Lane decode
  logic [LANES-1:0] downlink_hit;
  logic [LANES-1:0] uplink_hit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      downlink_hit[l] = downlink_enable && (downlink_lane == 2'(l));
      uplink_hit[l] = uplink_enable && (uplink_lane == 2'(l));
    end
  end

  // Bank writes
  // A lane hit by both targets holds one of the four links whose DL and UL
  // entries share a word, so the streams agree and the DL stream is taken.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (sweep) begin
        write_enable[l] = 1'b1;
        write_address[l] = sweep_address;
        write_mask[l] = '1;
      end else begin
        write_enable[l] = downlink_hit[l] | uplink_hit[l];
        write_address[l] = {page, downlink_hit[l] ? downlink_stream : uplink_stream, tap};
        write_mask[l] = {{ENTRY_WIDTH{uplink_hit[l]}}, {ENTRY_WIDTH{downlink_hit[l]}}};
      end
    end
  end

  assign write_data = sweep ? '0 : {data, data};

endmodule
