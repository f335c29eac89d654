// A lane keeps four streams of 256 samples in two delay-line memories and
// adds 32 complex products per slot into its accumulator, MAC i taking stream
// i/8 and tap i%8. The coefficient word of a MAC is read one cycle before its
// delay-line read, since the tap delay in that word sets the read address. The
// sample then passes the stream select into a register, the multiplier takes
// two stages and the accumulator adds the product in the cycle after.
module lane
  import emulator_pkg::*;
(
  input  logic                                 clock,

  // Staging
  input  logic [SAMPLE_BUS_WIDTH-1:0]          sample_data,
  input  logic                                 sample_load,

  // Delay-line control
  input  logic [DELAY_ADDRESS_WIDTH-1:0]       write_pointer,
  input  logic                                 delay_write,
  input  logic                                 write_samples,
  input  logic [1:0]                           delay_enable,
  input  logic                                 delay_select_downlink,
  input  logic                                 delay_select_uplink,
  input  logic [STREAMS-1:0]                   stream_select,

  // Coefficient bank
  input  logic                                 coefficient_read_enable,
  input  logic [COEFFICIENT_ADDRESS_WIDTH-1:0] coefficient_read_address,
  input  logic                                 coefficient_write_enable,
  input  logic [COEFFICIENT_ADDRESS_WIDTH-1:0] coefficient_write_address,
  input  logic [MEMORY_WIDTH-1:0]              coefficient_write_data,
  input  logic [MEMORY_WIDTH-1:0]              coefficient_write_mask,

  // Accumulator
  input  logic                                 accumulate_enable,
  input  logic                                 accumulate_first,
  output logic [RESULT_WIDTH-1:0]              result
);

  localparam int PRODUCT_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;
  localparam int PAIR_WIDTH = 2 * COMPLEX_WIDTH;
  localparam int FILL_WIDTH = MEMORY_WIDTH - PAIR_WIDTH;

  // Staging register at the sample pins
  logic [SAMPLE_BUS_WIDTH-1:0] staging;

  always_ff @(posedge clock) begin
    if (sample_load) begin
      staging <= sample_data;
    end
  end

  // Delay-line memories
  logic [MEMORY_WIDTH-1:0]        write_data_low;
  logic [MEMORY_WIDTH-1:0]        write_data_high;
  logic [MEMORY_WIDTH-1:0]        read_data_low;
  logic [MEMORY_WIDTH-1:0]        read_data_high;
  logic [DELAY_WIDTH-1:0]         tap_delay;
  logic [DELAY_ADDRESS_WIDTH-1:0] delay_address;
  logic [MEMORY_WIDTH-1:0]        coefficient_read_data;
  logic [ENTRY_WIDTH-1:0]         entry_downlink;
  logic [ENTRY_WIDTH-1:0]         entry_uplink;

  assign write_data_low = {{FILL_WIDTH{1'b0}}, staging[PAIR_WIDTH-1:0] & {PAIR_WIDTH{write_samples}}};
  assign write_data_high = {{FILL_WIDTH{1'b0}}, staging[2*PAIR_WIDTH-1:PAIR_WIDTH] & {PAIR_WIDTH{write_samples}}};

  // The delay selects are low outside the read cycles, so the address falls
  // back to the write pointer and unread coefficient data never reaches it.
  assign entry_downlink = coefficient_read_data[ENTRY_WIDTH-1:0];
  assign entry_uplink = coefficient_read_data[2*ENTRY_WIDTH-1:ENTRY_WIDTH];
  assign tap_delay = (entry_downlink[ENTRY_WIDTH-1:COMPLEX_WIDTH] & {DELAY_WIDTH{delay_select_downlink}})
                   | (entry_uplink[ENTRY_WIDTH-1:COMPLEX_WIDTH] & {DELAY_WIDTH{delay_select_uplink}});
  assign delay_address = write_pointer - tap_delay;

  delay_line_memory u_delay_line0 (
    .clock       (clock),
    .chip_enable (delay_enable[0]),
    .write_enable(delay_write),
    .address     (delay_address),
    .write_data  (write_data_low),
    .read_data   (read_data_low)
  );

  delay_line_memory u_delay_line1 (
    .clock       (clock),
    .chip_enable (delay_enable[1]),
    .write_enable(delay_write),
    .address     (delay_address),
    .write_data  (write_data_high),
    .read_data   (read_data_high)
  );

  // Coefficient bank
  coefficient_memory u_coefficient_bank (
    .clock        (clock),
    .read_enable  (coefficient_read_enable),
    .read_address (coefficient_read_address),
    .read_data    (coefficient_read_data),
    .write_enable (coefficient_write_enable),
    .write_address(coefficient_write_address),
    .write_data   (coefficient_write_data),
    .write_mask   (coefficient_write_mask)
  );

  // Coefficient alignment
  logic [COMPLEX_WIDTH-1:0] coefficient_read;
  logic [COMPLEX_WIDTH-1:0] coefficient_selected;

  always_ff @(posedge clock) begin
    coefficient_read <= (entry_downlink[COMPLEX_WIDTH-1:0] & {COMPLEX_WIDTH{delay_select_downlink}})
                      | (entry_uplink[COMPLEX_WIDTH-1:0] & {COMPLEX_WIDTH{delay_select_uplink}});
    coefficient_selected <= coefficient_read;
  end

  // Stream select
  // The one-hot select is all zero in cycles without a read, so the register
  // takes zero instead of the X a disabled memory drives.
  logic [COMPLEX_WIDTH-1:0] sample;
  logic                     unused_read_fill;

  assign unused_read_fill = ^{read_data_low[MEMORY_WIDTH-1:PAIR_WIDTH], read_data_high[MEMORY_WIDTH-1:PAIR_WIDTH]};

  always_ff @(posedge clock) begin
    sample <= (read_data_low[COMPLEX_WIDTH-1:0] & {COMPLEX_WIDTH{stream_select[0]}})
            | (read_data_low[PAIR_WIDTH-1:COMPLEX_WIDTH] & {COMPLEX_WIDTH{stream_select[1]}})
            | (read_data_high[COMPLEX_WIDTH-1:0] & {COMPLEX_WIDTH{stream_select[2]}})
            | (read_data_high[PAIR_WIDTH-1:COMPLEX_WIDTH] & {COMPLEX_WIDTH{stream_select[3]}});
  end

  // Multiplier stage 1, real products
  logic signed [SAMPLE_WIDTH-1:0]  sample_i;
  logic signed [SAMPLE_WIDTH-1:0]  sample_q;
  logic signed [SAMPLE_WIDTH-1:0]  coefficient_i;
  logic signed [SAMPLE_WIDTH-1:0]  coefficient_q;
  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_qq;
  logic signed [PRODUCT_WIDTH-1:0] product_iq;
  logic signed [PRODUCT_WIDTH-1:0] product_qi;

  assign sample_i = sample[SAMPLE_WIDTH-1:0];
  assign sample_q = sample[COMPLEX_WIDTH-1:SAMPLE_WIDTH];
  assign coefficient_i = coefficient_selected[SAMPLE_WIDTH-1:0];
  assign coefficient_q = coefficient_selected[COMPLEX_WIDTH-1:SAMPLE_WIDTH];

  always_ff @(posedge clock) begin
    product_ii <= sample_i * coefficient_i;
    product_qq <= sample_q * coefficient_q;
    product_iq <= sample_i * coefficient_q;
    product_qi <= sample_q * coefficient_i;
  end

  // Multiplier stage 2, complex sum
  logic signed [SUM_WIDTH-1:0] product_real;
  logic signed [SUM_WIDTH-1:0] product_imaginary;

  always_ff @(posedge clock) begin
    product_real <= SUM_WIDTH'(product_ii) - SUM_WIDTH'(product_qq);
    product_imaginary <= SUM_WIDTH'(product_iq) + SUM_WIDTH'(product_qi);
  end

  // Accumulator
  // The first MAC of a slot loads its product, which clears the sum of the
  // slot before. The select sits after the adder to keep its wide fanout off
  // the carry path.
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q;

  always_ff @(posedge clock) begin
    if (accumulate_enable) begin
      if (accumulate_first) begin
        accumulator_i <= ACCUMULATOR_WIDTH'(product_real);
        accumulator_q <= ACCUMULATOR_WIDTH'(product_imaginary);
      end else begin
        accumulator_i <= accumulator_i + ACCUMULATOR_WIDTH'(product_real);
        accumulator_q <= accumulator_q + ACCUMULATOR_WIDTH'(product_imaginary);
      end
    end
  end

  assign result = {accumulator_q, accumulator_i};

endmodule
