// The clock_gate wrapper as the kit's integrated clock gate
module clock_gate (
  input  clock,
  input  enable,
  input  test_enable,
  output gated_clock
);

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK (clock),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clock)
  );

endmodule
