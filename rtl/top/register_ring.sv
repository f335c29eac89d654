// Register ring interface. On ring_clk every byte passes one register stage,
// and a frame for this chip has its answer decided at byte 0 and its bytes 1
// to 4 replaced. An accepted WRITE or READ crosses into core_clk as a
// four-phase request and acknowledge through synchronizers, with the address
// and data held while the request is up and the read data held while the
// acknowledge is up.
module register_ring
  import emulator_pkg::*;
(
  // Ring side
  input  logic                              ring_clk,
  input  logic                              ring_reset,
  input  logic [RING_WIDTH-1:0]             ring_in_data,
  input  logic                              ring_in_valid,
  output logic [RING_WIDTH-1:0]             ring_out_data,
  output logic                              ring_out_valid,

  // Core side
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic                              core_held,
  output logic                              access_write,
  output logic [REGISTER_ADDRESS_WIDTH-1:0] access_address,
  output logic [REGISTER_WIDTH-1:0]         access_data,
  input  logic [REGISTER_WIDTH-1:0]         read_data
);

  typedef enum logic [1:0] {
    COMMAND_ENUMERATE,
    COMMAND_WRITE,
    COMMAND_READ,
    COMMAND_POLL
  } command_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_RELEASE
  } access_state_t;

  localparam int POSITION_WIDTH = $clog2(FRAME_BYTES);
  localparam int CHIP_ADDRESS_WIDTH = RING_WIDTH - 2;

  // Crossing
  logic                      request;
  logic                      request_write;
  logic [REGISTER_WIDTH-1:0] read_result;
  logic                      acknowledge;
  logic                      request_synchronized;
  logic                      acknowledge_synchronized;
  logic                      core_reset_synchronized;

  synchronizer u_sync_request (
    .clock   (core_clk),
    .data_in (request),
    .data_out(request_synchronized)
  );

  synchronizer u_sync_acknowledge (
    .clock   (ring_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_synchronized)
  );

  synchronizer u_sync_core_reset (
    .clock   (ring_clk),
    .data_in (core_held),
    .data_out(core_reset_synchronized)
  );

  // Core side. The sweep counts as reset here, because the ring side may
  // launch an access before it sees the core's reset state. A request still
  // up from before is ignored until it has been seen low once, and no access
  // is replayed.
  logic request_seen_low;
  logic perform;

  assign perform = request_synchronized & !acknowledge & request_seen_low;
  assign access_write = perform & request_write;

  always_ff @(posedge core_clk) begin
    if (core_reset | core_held) begin
      request_seen_low <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synchronized) begin
        request_seen_low <= 1'b1;
      end
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_synchronized) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (perform & !request_write) begin
      read_result <= read_data;
    end
  end

  // Frame position
  logic [POSITION_WIDTH-1:0] position;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      position <= '0;
    end else if (!ring_in_valid | (position == POSITION_WIDTH'(FRAME_BYTES - 1))) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // Answer decided at byte 0
  command_t                      command;
  logic [CHIP_ADDRESS_WIDTH-1:0] target;
  logic [CHIP_ADDRESS_WIDTH-1:0] chip_address;
  logic                          address_known;
  logic                          first_byte;
  logic                          enumerate;
  logic                          addressed;
  logic                          busy_now;
  access_state_t                 state;

  logic                          answering;
  logic                          answer_accepted;
  logic                          answer_read_valid;
  logic                          answer_busy;
  logic                          answer_core_reset;
  logic                          answer_write;

  assign command = command_t'(ring_in_data[RING_WIDTH-1:CHIP_ADDRESS_WIDTH]);
  assign target = ring_in_data[CHIP_ADDRESS_WIDTH-1:0];
  assign first_byte = ring_in_valid & (position == '0);
  assign enumerate = first_byte & (command == COMMAND_ENUMERATE);
  assign addressed = first_byte & (command != COMMAND_ENUMERATE) & address_known &
                     (target == chip_address);
  assign busy_now = (state != ACCESS_IDLE) | acknowledge_synchronized;

  // Held read data
  logic                              held_valid;
  logic [REGISTER_ADDRESS_WIDTH-1:0] held_address;
  logic [REGISTER_WIDTH-1:0]         held_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      chip_address <= '0;
      address_known <= 1'b0;
      answering <= 1'b0;
      answer_accepted <= 1'b0;
      answer_read_valid <= 1'b0;
      answer_busy <= 1'b0;
      answer_core_reset <= 1'b0;
      answer_write <= 1'b0;
    end else if (first_byte) begin
      if (enumerate) begin
        chip_address <= target;
        address_known <= 1'b1;
      end
      answering <= addressed;
      answer_accepted <= addressed & ((command == COMMAND_WRITE) | (command == COMMAND_READ)) &
                         !busy_now & !core_reset_synchronized;
      answer_read_valid <= addressed & held_valid;
      answer_busy <= busy_now;
      answer_core_reset <= core_reset_synchronized;
      answer_write <= command == COMMAND_WRITE;
    end
  end

  // Output byte
  logic                  answer_byte;
  logic [RING_WIDTH-1:0] status;
  logic [RING_WIDTH-1:0] out_next;

  assign answer_byte = ring_in_valid & answering & (position != '0);
  assign status = {answer_accepted, answer_read_valid, answer_busy, answer_core_reset, 4'd0};

  always_comb begin
    out_next = ring_in_data;
    if (enumerate) begin
      out_next = {ring_in_data[RING_WIDTH-1:CHIP_ADDRESS_WIDTH], target + 1'b1};
    end else if (answer_byte) begin
      case (position)
        POSITION_WIDTH'(1): out_next = answer_read_valid ? held_address : '0;
        POSITION_WIDTH'(2): out_next = answer_read_valid ? held_data[15:8] : '0;
        POSITION_WIDTH'(3): out_next = answer_read_valid ? held_data[7:0] : '0;
        default: out_next = status;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_next;
  end

  // Request fields, loaded only for an accepted frame while the crossing is idle
  always_ff @(posedge ring_clk) begin
    if (answer_byte & answer_accepted) begin
      case (position)
        POSITION_WIDTH'(1): access_address <= ring_in_data;
        POSITION_WIDTH'(2): access_data[15:8] <= ring_in_data;
        POSITION_WIDTH'(3): access_data[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Access sequence. The last byte of a whole answered frame starts an
  // accepted access and releases read data that the frame delivered.
  logic frame_end;
  logic launch;

  assign frame_end = answer_byte & (position == POSITION_WIDTH'(FRAME_BYTES - 1));
  assign launch = frame_end & answer_accepted;

  always_ff @(posedge ring_clk) begin
    if (ring_reset | core_reset_synchronized) begin
      state <= ACCESS_IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (frame_end & answer_read_valid) begin
        held_valid <= 1'b0;
      end
      case (state)
        ACCESS_IDLE: begin
          if (launch) begin
            request <= 1'b1;
            request_write <= answer_write;
            state <= ACCESS_REQUEST;
          end
        end
        ACCESS_REQUEST: begin
          if (acknowledge_synchronized) begin
            request <= 1'b0;
            state <= ACCESS_RELEASE;
            if (!request_write) begin
              held_valid <= 1'b1;
            end
          end
        end
        ACCESS_RELEASE: begin
          if (!acknowledge_synchronized) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((state == ACCESS_REQUEST) & acknowledge_synchronized & !request_write) begin
      held_address <= access_address;
      held_data <= read_result;
    end
  end

endmodule
