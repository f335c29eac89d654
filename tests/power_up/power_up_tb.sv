// Power-up with core_clk not yet running, beside the bench's own case
module power_up_tb;
  logic [7:0] status;

  initial begin
    emulator_core_tb.core_clock_running = 1'b0;

    // A flop holds its asynchronous reset while the pin is low, but the RTL
    // acts only on an edge, and a flop that powers up in its reset state
    // sees none. The core's reset synchronizer is therefore set at time 0
    // and core_rst_n is given a falling edge, so that everything behind it
    // takes its reset as silicon would. Nothing else is initialized here.
    emulator_core_tb.core_rst_n = 1'b1;
    emulator_core_tb.dut.u_reset_sync_core.first_stage = 1'b1;
    emulator_core_tb.dut.u_reset_sync_core.second_stage = 1'b1;
    #0.01;
    emulator_core_tb.core_rst_n = 1'b0;

    // Ring up and the chip enumerated while core_clk is still stopped
    wait (emulator_core_tb.ring_rst_n === 1'b1);
    repeat (10) @(posedge emulator_core_tb.ring_clk);
    emulator_core_tb.ring_enumerate(6'd9);
    repeat (20) @(posedge emulator_core_tb.ring_clk);

    // POLL and a WRITE of CONTROL answered with CORE_RESET alone
    emulator_core_tb.ring_access(3, 8'h00, 16'h0000, 8'h10, 8'hF0, status);
    $display("power_up: POLL answered %h", status);
    emulator_core_tb.ring_access(1, 8'h01, 16'h0115, 8'h10, 8'hF0, status);
    $display("power_up: WRITE answered %h", status);

    // Back to the ring's power-up state, then core_clk starts and the
    // bench's case runs from its own enumeration
    emulator_core_tb.ring_reset(4);
    emulator_core_tb.core_clock_running = 1'b1;
    $display("power_up: core_clk started at %0.3f ns", $realtime);
  end
endmodule
