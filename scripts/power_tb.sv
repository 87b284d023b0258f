// ============================================================================
// power_tb.sv  Activity dump over the testbench's measuring window
// ============================================================================

`timescale 1ps/1ps

module power_tb;

  ctu_tb bench ();

  // The workload run measures throughput while window_on is set, and the idle
  // run checks the ports while expect_idle is set. Verilator ignores $dumpoff,
  // so the end of the window is printed and the dump is cut there afterwards.
  string run_name  = "workload";
  string dump_file = "activity.vcd";
  logic  window;

  assign window = (run_name == "idle") ? bench.expect_idle : bench.window_on;

  initial begin
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("power_vcd=%s", dump_file));

    @(posedge window);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("POWER WINDOW start_ps %0d", $time);

    @(negedge window);
    $dumpflush;
    $display("POWER WINDOW end_ps %0d", $time);
  end

endmodule
