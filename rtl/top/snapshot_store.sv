// Snapshot link and the three snapshot banks. The link logic on the free clock
// counts beats, checks the length and writes each beat into the write bank
// two cycles later through the gated north clock. At every step the banks
// rotate between the A, B and write roles as the interval and the pending flag
// decide, and the interpolator then reads A and B through this block.
module snapshot_store
  import emulator_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              north_clock,
  input  logic                              reset,
  input  logic                              sweep_active,

  // Snapshot link
  input  logic [BEAT_WIDTH-1:0]             snapshot_data,
  input  logic                              snapshot_valid,
  input  logic                              snapshot_last,
  output logic                              snapshot_ready,

  // Steps
  input  logic                              step_request,
  input  logic [2:0]                        interpolation_log2,
  output logic                              set_start,
  output logic [6:0]                        set_step,
  output logic [2:0]                        set_log2,

  // Interpolator reads
  input  logic                              read_enable,
  input  logic [SNAPSHOT_ADDRESS_WIDTH-1:0] read_word,
  input  logic                              read_half,
  output logic [MEMORY_WIDTH-1:0]           a_data,
  output logic [MEMORY_WIDTH-1:0]           b_data,

  // Status and counter events
  output logic                              pending,
  output logic                              active,
  output logic                              error_event,
  output logic                              underrun_event,
  output logic                              write_busy
);

  localparam logic [SNAPSHOT_ADDRESS_WIDTH-1:0] LAST_WORD = SNAPSHOT_ADDRESS_WIDTH'(SNAPSHOT_BEATS - 1);

  // Link
  logic                              transfer;
  logic                              dropping;
  logic                              complete;
  logic [SNAPSHOT_ADDRESS_WIDTH-1:0] word;
  logic                              consume;
  logic                              pending_next;

  logic [1:0]                        role_a;
  logic [1:0]                        role_b;
  logic [1:0]                        role_write;

  assign transfer = snapshot_valid & snapshot_ready;
  assign complete = transfer & !dropping & snapshot_last & (word == LAST_WORD);
  assign pending_next = (pending & !consume) | complete;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      word <= '0;
      dropping <= 1'b0;
      error_event <= 1'b0;
      snapshot_ready <= 1'b0;
    end else begin
      error_event <= 1'b0;
      if (transfer) begin
        if (dropping) begin
          if (snapshot_last) begin
            dropping <= 1'b0;
          end
        end else if (snapshot_last) begin
          word <= '0;
          error_event <= word != LAST_WORD;
        end else if (word == LAST_WORD) begin
          // Beat 127 without the last flag ends the snapshot too, and the
          // link then drops beats up to and including the next last flag.
          word <= '0;
          dropping <= 1'b1;
          error_event <= 1'b1;
        end else begin
          word <= word + 1'b1;
        end
      end
      snapshot_ready <= !sweep_active & !pending_next;
    end
  end

  // Port and write registers
  logic [BEAT_WIDTH-1:0]             beat_data;
  logic [SNAPSHOT_ADDRESS_WIDTH-1:0] beat_word;
  logic [1:0]                        beat_bank;
  logic                              beat_write;
  logic [BEAT_WIDTH-1:0]             write_data;
  logic [SNAPSHOT_ADDRESS_WIDTH-1:0] write_word;
  logic [1:0]                        write_bank;
  logic                              write_valid;

  // Write busy is registered for the clock control, and is high exactly
  // when beat_write or write_valid is.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      beat_write <= 1'b0;
      write_valid <= 1'b0;
      write_busy <= 1'b0;
    end else begin
      beat_write <= transfer & !dropping;
      write_valid <= beat_write;
      write_busy <= (transfer & !dropping) | beat_write;
    end
  end

  // The port register loads on every edge, and beat_write marks a beat to
  // write, so that the late snapshot_valid drives no enable of these flops.
  always_ff @(posedge core_clk) begin
    beat_data <= snapshot_data;
    beat_word <= word;
    beat_bank <= role_write;
    write_data <= beat_data;
    write_word <= beat_word;
    write_bank <= beat_bank;
  end

  // Roles at each step
  logic       interval_end;
  logic [6:0] last_step;

  assign last_step = (7'd1 << set_log2) - 7'd1;
  assign interval_end = set_step == last_step;
  assign consume = step_request & pending & (!active | interval_end);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pending <= 1'b0;
      active <= 1'b0;
      role_a <= 2'd1;
      role_b <= 2'd2;
      role_write <= 2'd0;
      set_step <= '0;
      set_log2 <= '0;
      set_start <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      pending <= pending_next;
      set_start <= 1'b0;
      underrun_event <= 1'b0;
      if (step_request) begin
        if (!active) begin
          // The first snapshot serves as A and B.
          if (pending) begin
            role_a <= role_write;
            role_b <= role_write;
            role_write <= (role_write == 2'd2) ? 2'd0 : role_write + 2'd1;
            active <= 1'b1;
            set_step <= '0;
            set_log2 <= interpolation_log2;
            set_start <= 1'b1;
          end
        end else begin
          set_start <= 1'b1;
          if (interval_end) begin
            set_step <= '0;
            set_log2 <= interpolation_log2;
            role_a <= role_b;
            if (pending) begin
              // The write bank takes whichever bank is neither new A nor new B.
              role_b <= role_write;
              role_write <= 2'd3 - role_b - role_write;
            end else begin
              underrun_event <= 1'b1;
            end
          end else begin
            set_step <= set_step + 1'b1;
          end
        end
      end
    end
  end

  // Banks
  logic [SNAPSHOT_BANKS-1:0] read_bank;
  logic [SNAPSHOT_BANKS-1:0] write_this;
  logic [MEMORY_WIDTH-1:0]   low_data [SNAPSHOT_BANKS];
  logic [MEMORY_WIDTH-1:0]   high_data [SNAPSHOT_BANKS];
  logic                      half_selected;

  for (genvar k = 0; k < SNAPSHOT_BANKS; k++) begin : gen_bank_select
    assign read_bank[k] = read_enable & ((role_a == 2'(k)) | (role_b == 2'(k)));
    assign write_this[k] = write_valid & (write_bank == 2'(k));
  end

  snapshot_memory u_snapshot_bank0_low (
    .clock        (north_clock),
    .read_enable  (read_bank[0] & !read_half),
    .read_address (read_word),
    .read_data    (low_data[0]),
    .write_enable (write_this[0]),
    .write_address(write_word),
    .write_data   (write_data[MEMORY_WIDTH-1:0])
  );

  snapshot_memory u_snapshot_bank0_high (
    .clock        (north_clock),
    .read_enable  (read_bank[0] & read_half),
    .read_address (read_word),
    .read_data    (high_data[0]),
    .write_enable (write_this[0]),
    .write_address(write_word),
    .write_data   (write_data[BEAT_WIDTH-1:MEMORY_WIDTH])
  );

  snapshot_memory u_snapshot_bank1_low (
    .clock        (north_clock),
    .read_enable  (read_bank[1] & !read_half),
    .read_address (read_word),
    .read_data    (low_data[1]),
    .write_enable (write_this[1]),
    .write_address(write_word),
    .write_data   (write_data[MEMORY_WIDTH-1:0])
  );

  snapshot_memory u_snapshot_bank1_high (
    .clock        (north_clock),
    .read_enable  (read_bank[1] & read_half),
    .read_address (read_word),
    .read_data    (high_data[1]),
    .write_enable (write_this[1]),
    .write_address(write_word),
    .write_data   (write_data[BEAT_WIDTH-1:MEMORY_WIDTH])
  );

  snapshot_memory u_snapshot_bank2_low (
    .clock        (north_clock),
    .read_enable  (read_bank[2] & !read_half),
    .read_address (read_word),
    .read_data    (low_data[2]),
    .write_enable (write_this[2]),
    .write_address(write_word),
    .write_data   (write_data[MEMORY_WIDTH-1:0])
  );

  snapshot_memory u_snapshot_bank2_high (
    .clock        (north_clock),
    .read_enable  (read_bank[2] & read_half),
    .read_address (read_word),
    .read_data    (high_data[2]),
    .write_enable (write_this[2]),
    .write_address(write_word),
    .write_data   (write_data[BEAT_WIDTH-1:MEMORY_WIDTH])
  );

  always_ff @(posedge north_clock) begin
    if (read_enable) begin
      half_selected <= read_half;
    end
  end

  // The roles hold while a set is read, because steps are at least 64 slots
  // apart and a set takes about 520 cycles.
  function automatic logic [MEMORY_WIDTH-1:0] bank_data(input logic [1:0] role);
    logic [MEMORY_WIDTH-1:0] data;
    case (role)
      2'd0: data = half_selected ? high_data[0] : low_data[0];
      2'd1: data = half_selected ? high_data[1] : low_data[1];
      default: data = half_selected ? high_data[2] : low_data[2];
    endcase
    return data;
  endfunction

  assign a_data = bank_data(role_a);
  assign b_data = bank_data(role_b);

endmodule
