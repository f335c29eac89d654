// Register file on the free core clock. Accesses arrive from the ring crossing
// as a write strobe with the address and data held stable, and reads take the
// combinational read data. The RC counters saturate, and a write in the same
// cycle as a count leaves the count of that cycle.
module register_file
  import emulator_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              reset,

  // Access from the ring crossing
  input  logic                              access_write,
  input  logic [REGISTER_ADDRESS_WIDTH-1:0] access_address,
  input  logic [REGISTER_WIDTH-1:0]         access_data,
  output logic [REGISTER_WIDTH-1:0]         read_data,

  // Counter events
  input  logic                              bs_dropped,
  input  logic                              user_dropped,
  input  logic [1:0]                        partial_periods,
  input  logic                              snapshot_error,
  input  logic                              snapshot_underrun,

  // Status
  input  logic                              running_uplink,
  input  logic                              requested_uplink,
  input  logic                              draining,
  input  logic                              input_open,
  input  logic                              sweep_active,
  input  logic                              coefficients_active,
  input  logic                              snapshot_pending,
  input  logic [REGISTER_WIDTH-1:0]         slot_index,

  // CONTROL fields
  output logic                              shift_load,
  output logic [4:0]                        shift_value,
  output logic [2:0]                        interpolation_log2
);

  typedef logic [REGISTER_WIDTH-1:0] register_t;
  typedef logic [REGISTER_ADDRESS_WIDTH-1:0] address_t;

  localparam address_t IDENTIFICATION = 8'h00;
  localparam address_t CONTROL = 8'h01;
  localparam address_t STATUS = 8'h02;
  localparam address_t BS_DROPPED = 8'h03;
  localparam address_t USER_DROPPED = 8'h04;
  localparam address_t PARTIAL_PERIODS = 8'h05;
  localparam address_t SNAPSHOT_ERRORS = 8'h06;
  localparam address_t SNAPSHOT_UNDERRUNS = 8'h07;
  localparam address_t SLOT_INDEX = 8'h08;

  localparam register_t IDENTIFIER = 16'hCE01;
  localparam register_t CONTROL_RESET = 16'h000B;

  localparam int COUNTERS = 5;

  logic [4:0]       shift;
  logic             control_write;
  register_t        counter [COUNTERS];
  logic [1:0]       increment [COUNTERS];
  logic [COUNTERS-1:0] clear;

  // CONTROL
  logic unused_data_bits;

  assign unused_data_bits = ^{access_data[15:11], access_data[7:5]};
  assign control_write = access_write & (access_address == CONTROL);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      shift <= CONTROL_RESET[4:0];
      interpolation_log2 <= CONTROL_RESET[10:8];
    end else if (control_write) begin
      shift <= access_data[4:0];
      interpolation_log2 <= access_data[10:8];
    end
  end

  // The rounding units keep a copy of the shift and load it in the
  // same cycle as this register.
  assign shift_load = reset | control_write;
  assign shift_value = reset ? CONTROL_RESET[4:0] : access_data[4:0];

  // RC counters
  assign increment[0] = {1'b0, bs_dropped};
  assign increment[1] = {1'b0, user_dropped};
  assign increment[2] = partial_periods;
  assign increment[3] = {1'b0, snapshot_error};
  assign increment[4] = {1'b0, snapshot_underrun};

  // The saturation test looks at the count itself, beside the adder.
  for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
    logic saturating;

    assign clear[k] = access_write & (access_address == BS_DROPPED + address_t'(k));
    assign saturating = (&counter[k][REGISTER_WIDTH-1:1]) & (counter[k][0] | increment[k][1]);

    always_ff @(posedge core_clk) begin
      if (reset) begin
        counter[k] <= '0;
      end else if (clear[k]) begin
        counter[k] <= register_t'(increment[k]);
      end else if (saturating) begin
        counter[k] <= '1;
      end else begin
        counter[k] <= counter[k] + register_t'(increment[k]);
      end
    end
  end

  // Read data
  register_t status;

  assign status = {9'd0, snapshot_pending, coefficients_active, sweep_active, input_open,
                   draining, requested_uplink, running_uplink};

  always_comb begin
    case (access_address)
      IDENTIFICATION: read_data = IDENTIFIER;
      CONTROL: read_data = {5'd0, interpolation_log2, 3'd0, shift};
      STATUS: read_data = status;
      BS_DROPPED: read_data = counter[0];
      USER_DROPPED: read_data = counter[1];
      PARTIAL_PERIODS: read_data = counter[2];
      SNAPSHOT_ERRORS: read_data = counter[3];
      SNAPSHOT_UNDERRUNS: read_data = counter[4];
      SLOT_INDEX: read_data = slot_index;
      default: read_data = '0;
    endcase
  end

endmodule
