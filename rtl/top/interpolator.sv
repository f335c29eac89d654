// Coefficient interpolator on the gated north clock. After a set start it walks
// the 512 taps in snapshot order, one per cycle, reading A and B and computing
// c = A + ((B - A) * j) >>> s for I and Q over five pipeline stages, with the
// delay taken from A. The product is reduced in carry-save form first, which
// keeps each stage to one carry chain.
module interpolator
  import emulator_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset,

  // Set parameters
  input  logic                              set_start,
  input  logic [6:0]                        set_step,
  input  logic [2:0]                        set_log2,
  input  logic                              write_page,

  // Snapshot reads
  output logic                              read_enable,
  output logic [SNAPSHOT_ADDRESS_WIDTH-1:0] read_word,
  output logic                              read_half,
  input  logic [MEMORY_WIDTH-1:0]           a_data,
  input  logic [MEMORY_WIDTH-1:0]           b_data,

  // Interpolated taps
  output logic                              tap_valid,
  output logic [$clog2(SET_TAPS)-1:0]       tap_number,
  output logic [ENTRY_WIDTH-1:0]            tap_entry,
  output logic                              tap_page,
  output logic                              busy,
  output logic                              busy_next
);

  localparam int TAP_BITS = $clog2(SET_TAPS);
  localparam int DIFFERENCE_WIDTH = SAMPLE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = DIFFERENCE_WIDTH + 7;

  typedef logic [TAP_BITS-1:0] tap_t;
  typedef logic [ENTRY_WIDTH-1:0] entry_t;
  typedef logic [DIFFERENCE_WIDTH-1:0] difference_t;
  typedef logic [PRODUCT_WIDTH-1:0] product_t;

  // Tap counter and reads
  logic running;
  tap_t counter;

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      counter <= '0;
    end else if (set_start) begin
      running <= 1'b1;
      counter <= '0;
    end else if (running) begin
      counter <= counter + 1'b1;
      if (counter == '1) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (set_start) begin
      tap_page <= write_page;
    end
  end

  assign read_enable = running;
  assign read_word = counter[TAP_BITS-1:2];
  assign read_half = counter[1];

  // Pipeline valid flags and tap numbers
  logic [5:1] valid;
  tap_t       number [5:1];

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= '0;
      tap_valid <= 1'b0;
    end else begin
      valid <= {valid[4:1], running};
      tap_valid <= valid[5];
    end
  end

  always_ff @(posedge clock) begin
    number[1] <= counter;
    for (int stage = 2; stage <= 5; stage++) begin
      number[stage] <= number[stage-1];
    end
    tap_number <= number[5];
  end

  // Stage 2: tap select. Read data is only taken in the cycle after a read,
  // and the later stages follow it without enables. B gives no delay.
  logic unused_b_delay;

  assign unused_b_delay = ^{b_data[MEMORY_WIDTH-1:ENTRY_WIDTH+COMPLEX_WIDTH], b_data[ENTRY_WIDTH-1:COMPLEX_WIDTH]};

  entry_t a_entry [5:2];
  logic [COMPLEX_WIDTH-1:0] b_entry;

  always_ff @(posedge clock) begin
    if (valid[1]) begin
      a_entry[2] <= number[1][0] ? a_data[MEMORY_WIDTH-1:ENTRY_WIDTH] : a_data[ENTRY_WIDTH-1:0];
      b_entry <= number[1][0] ? b_data[ENTRY_WIDTH +: COMPLEX_WIDTH] : b_data[COMPLEX_WIDTH-1:0];
    end
  end

  // Stage 3: B - A
  difference_t difference_i;
  difference_t difference_q;

  function automatic difference_t extend(input logic [SAMPLE_WIDTH-1:0] value);
    return {value[SAMPLE_WIDTH-1], value};
  endfunction

  always_ff @(posedge clock) begin
    difference_i <= extend(b_entry[SAMPLE_WIDTH-1:0]) - extend(a_entry[2][SAMPLE_WIDTH-1:0]);
    difference_q <= extend(b_entry[COMPLEX_WIDTH-1:SAMPLE_WIDTH]) -
                    extend(a_entry[2][COMPLEX_WIDTH-1:SAMPLE_WIDTH]);
    a_entry[3] <= a_entry[2];
  end

  // Stage 4: carry-save reduction of the seven partial products of (B - A) * j
  function automatic product_t [1:0] carry_save(input product_t first, input product_t second,
                                                input product_t third);
    product_t [1:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  function automatic product_t [1:0] reduce(input difference_t difference, input logic [6:0] step);
    product_t       rows [7];
    product_t [1:0] first_group;
    product_t [1:0] second_group;
    product_t [1:0] merged;
    product_t [1:0] folded;
    for (int row = 0; row < 7; row++) begin
      rows[row] = step[row] ? (product_t'({{(PRODUCT_WIDTH-DIFFERENCE_WIDTH){difference[DIFFERENCE_WIDTH-1]}},
                                           difference}) << row) : '0;
    end
    first_group = carry_save(rows[0], rows[1], rows[2]);
    second_group = carry_save(rows[3], rows[4], rows[5]);
    merged = carry_save(first_group[0], first_group[1], second_group[0]);
    folded = carry_save(merged[0], merged[1], second_group[1]);
    return carry_save(folded[0], folded[1], rows[6]);
  endfunction

  product_t [1:0] partial_i;
  product_t [1:0] partial_q;

  always_ff @(posedge clock) begin
    partial_i <= reduce(difference_i, set_step);
    partial_q <= reduce(difference_q, set_step);
    a_entry[4] <= a_entry[3];
  end

  // Stage 5: final product
  product_t product_i;
  product_t product_q;

  always_ff @(posedge clock) begin
    product_i <= partial_i[0] + partial_i[1];
    product_q <= partial_q[0] + partial_q[1];
    a_entry[5] <= a_entry[4];
  end

  // Output: shift and add A. The result lies between A and B, and twelve bits
  // of the sum are exact.
  function automatic logic [SAMPLE_WIDTH-1:0] interpolate(input logic [SAMPLE_WIDTH-1:0] base,
                                                          input product_t product);
    logic [SAMPLE_WIDTH-1:0] shifted;
    shifted = SAMPLE_WIDTH'($signed(product) >>> set_log2);
    return base + shifted;
  endfunction

  always_ff @(posedge clock) begin
    tap_entry <= {a_entry[5][ENTRY_WIDTH-1:COMPLEX_WIDTH],
                  interpolate(a_entry[5][COMPLEX_WIDTH-1:SAMPLE_WIDTH], product_q),
                  interpolate(a_entry[5][SAMPLE_WIDTH-1:0], product_i)};
  end

  // Busy is registered from the next values of running, valid and tap_valid,
  // so it is high in the same cycles as their OR would be.
  assign busy_next = set_start | running | (|valid);

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

endmodule
