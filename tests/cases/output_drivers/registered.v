// Output ports of a small core, each behind a register or the reset gate.
module emulator_core(clock, reset_n, beat_in, beat_data, beat_valid, beat_ready, spare);
  input clock;
  wire clock;
  input reset_n;
  wire reset_n;
  input [1:0] beat_in;
  wire [1:0] beat_in;
  output [1:0] beat_data;
  wire [1:0] beat_data;
  output beat_valid;
  wire beat_valid;
  output beat_ready;
  wire beat_ready;
  output spare;
  wire spare;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire \u_reset_sync_out.released ;
  DFFHQNx1_ASAP7_75t_L \beat_data[0]$_DFF_P_  (
    .CLK(clock),
    .D(beat_in[0]),
    .QN(_00_)
  );
  DFFHQNx1_ASAP7_75t_L \beat_data[1]$_DFF_P_  (
    .CLK(clock),
    .D(beat_in[1]),
    .QN(_01_)
  );
  INVx1_ASAP7_75t_R _10_ (
    .A(_00_),
    .Y(beat_data[0])
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_01_),
    .Y(beat_data[1])
  );
  TIEHIx1_ASAP7_75t_R _12_ (
    .H(_06_)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync_out.released$_DFF_PN0_  (
    .CLK(clock),
    .D(_06_),
    .QN(_02_),
    .RESETN(reset_n),
    .SETN(_06_)
  );
  DFFHQNx1_ASAP7_75t_L \valid_register$_DFF_P_  (
    .CLK(clock),
    .D(beat_in[0]),
    .QN(_03_)
  );
  NOR2x1_ASAP7_75t_R _13_ (
    .A(_03_),
    .B(_02_),
    .Y(beat_valid)
  );
  DFFHQNx1_ASAP7_75t_L \ready_register$_DFF_P_  (
    .CLK(clock),
    .D(beat_in[1]),
    .QN(_04_)
  );
  BUFx2_ASAP7_75t_R _14_ (
    .A(_04_),
    .Y(_05_)
  );
  BUFx2_ASAP7_75t_R _15_ (
    .A(_05_),
    .Y(beat_ready)
  );
  TIELOx1_ASAP7_75t_R _16_ (
    .L(spare)
  );
endmodule
