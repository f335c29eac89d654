// Asserts asynchronously with the pin and releases two edges after it rises.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_n_out = second_stage;

endmodule
