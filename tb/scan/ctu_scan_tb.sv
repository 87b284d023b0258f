// ============================================================================
// ctu_scan_tb.sv  Scan shift bench for gate-level netlists
// ============================================================================

`timescale 1ns / 1ps

module ctu_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  // ==========================================================================
  // Scan clock
  // ==========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  // ==========================================================================
  // Netlist
  // ==========================================================================

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  ctu_scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Pattern and trace
  // ==========================================================================

  // Each chain gets its own xorshift stream. A trace line holds the inputs
  // applied at one falling edge and the outputs seen there, chain 0 last.
  int unsigned cycles;
  string       trace_name;
  int          trace;
  logic [31:0] stream [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "scan_trace.txt";
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "cannot open %s", trace_name);
    end

    for (int c = 0; c < CHAINS; c++) begin
      stream[c] = 32'h9e3779b9 * (c + 1);
    end

    for (int unsigned t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        stream[c] = stream[c] ^ (stream[c] << 13);
        stream[c] = stream[c] ^ (stream[c] >> 17);
        stream[c] = stream[c] ^ (stream[c] << 5);
        scan_in[c] = stream[c][0];
      end
      $fdisplay(trace, "%b %b", scan_in, scan_out);
    end

    $fclose(trace);
    $finish;
  end

endmodule
