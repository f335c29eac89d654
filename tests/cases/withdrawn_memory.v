// One instance of the withdrawn 256x128 memory
module withdrawn_memory (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  fakeram_256x128 u_memory (
    .clk    (clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule
