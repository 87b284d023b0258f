// ============================================================================
// ctu_xcheck_tb.sv  Four-state reset check of ctu_top control outputs
// ============================================================================

`timescale 1ps/1ps

module ctu_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Both resets are held for the minimum length of 16 core_clk cycles
  // (Cutbank-CTU interface datasheet, section 2.2). +reset_cycles=0 skips
  // the reset, which must fail.
  int reset_cycles = 16;
  int ready_limit  = 300;
  int idle_cycles  = 200;
  int cycle_limit  = 5000;
  int error_limit  = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk            = 1'b0;
  logic          rst_n          = 1'b0;
  logic          axi_rst_n      = 1'b0;
  wire           axi_phase;

  logic          net_req_valid  = 1'b0;
  wire           net_req_ready;
  logic [175:0]  net_req_data   = '0;
  wire           net_rsp_valid;
  logic          net_rsp_ready  = 1'b1;
  wire  [63:0]   net_rsp_data;

  logic          host_req_valid = 1'b0;
  wire           host_req_ready;
  logic [175:0]  host_req_data  = '0;
  wire           host_rsp_valid;
  logic          host_rsp_ready = 1'b1;
  wire  [63:0]   host_rsp_data;

  logic          s_axi_awvalid  = 1'b0;
  wire           s_axi_awready;
  logic [11:0]   s_axi_awaddr   = '0;
  logic          s_axi_wvalid   = 1'b0;
  wire           s_axi_wready;
  logic [31:0]   s_axi_wdata    = '0;
  logic [3:0]    s_axi_wstrb    = '0;
  wire           s_axi_bvalid;
  logic          s_axi_bready   = 1'b1;
  wire  [1:0]    s_axi_bresp;
  logic          s_axi_arvalid  = 1'b0;
  wire           s_axi_arready;
  logic [11:0]   s_axi_araddr   = '0;
  wire           s_axi_rvalid;
  logic          s_axi_rready   = 1'b1;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;

  logic          scan_en        = 1'b0;
  wire  [19:0]   scan_out;

  always begin
    #417 clk = 1'b1;
    #416 clk = 1'b0;
  end

  ctu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_phase      (axi_phase),
    .net_req_valid  (net_req_valid),
    .net_req_ready  (net_req_ready),
    .net_req_data   (net_req_data),
    .net_rsp_valid  (net_rsp_valid),
    .net_rsp_ready  (net_rsp_ready),
    .net_rsp_data   (net_rsp_data),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (3'd0),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (3'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  localparam int SIGNALS = 19;

  int    errors   = 0;
  int    checked  = 0;
  bit    checking = 1'b0;
  string signal_name [SIGNALS];
  int    first_cycle [SIGNALS];
  int    unknown     = 0;

  initial begin
    foreach (first_cycle[i]) first_cycle[i] = -1;
  end

  task automatic known(input int index, input string name, input logic [31:0] value);
    if ((^value) !== 1'bx) return;
    errors++;
    if (first_cycle[index] < 0) begin
      unknown++;
      signal_name[index] = name;
      first_cycle[index] = checked;
    end
    if (errors <= error_limit) $display("%0t ps: %s is unknown (%b)", $time, name, value);
  endtask

  // Outputs are read at the falling edge, where every register output of
  // the cycle has settled.
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      known( 0, "axi_phase",      32'(axi_phase));
      known( 1, "net_req_ready",  32'(net_req_ready));
      known( 2, "net_rsp_valid",  32'(net_rsp_valid));
      known( 3, "host_req_ready", 32'(host_req_ready));
      known( 4, "host_rsp_valid", 32'(host_rsp_valid));
      known( 5, "s_axi_awready",  32'(s_axi_awready));
      known( 6, "s_axi_wready",   32'(s_axi_wready));
      known( 7, "s_axi_bvalid",   32'(s_axi_bvalid));
      known( 8, "s_axi_bresp",    32'(s_axi_bresp));
      known( 9, "s_axi_arready",  32'(s_axi_arready));
      known(10, "s_axi_rvalid",   32'(s_axi_rvalid));
      known(11, "s_axi_rresp",    32'(s_axi_rresp));
      known(12, "scan_out",       32'(scan_out));

      // Shard ports, seen from the top
      known(13, "shard_req_valid",     32'(dut.shard_req_valid));
      known(14, "shard_req_ready",     32'(dut.shard_req_ready));
      known(15, "shard_rsp_valid",     32'(dut.shard_rsp_valid));
      known(16, "shard_busy",          32'(dut.shard_busy));
      known(17, "shard_reg_valid",     32'(dut.shard_reg_valid));
      known(18, "shard_reg_rsp_valid", 32'(dut.shard_reg_rsp_valid));
    end
  end

  // The ready outputs are low from the second edge that samples rst_n low
  // (Cutbank-CTU interface datasheet, section 2.2).
  int low_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges++;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0 && low_edges >= 2) begin
      if (net_req_ready !== 1'b0 || host_req_ready !== 1'b0) begin
        errors++;
        if (errors <= error_limit) begin
          $display("%0t ps: ready not low in reset (net %b, host %b)", $time, net_req_ready, host_req_ready);
        end
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int net_sent     = 0;
  int host_sent    = 0;
  int net_results  = 0;
  int host_results = 0;

  always @(posedge clk) begin
    if (net_rsp_valid === 1'b1 && net_rsp_ready) net_results++;
    if (host_rsp_valid === 1'b1 && host_rsp_ready) host_results++;
  end

  // ==========================================================================
  // Gated clocks
  // ==========================================================================

  int shard_clock_edges [4];
  int axi_clock_edges = 0;

  initial begin
    foreach (shard_clock_edges[i]) shard_clock_edges[i] = 0;
  end

  always @(posedge dut.shard_clk[0]) shard_clock_edges[0]++;
  always @(posedge dut.shard_clk[1]) shard_clock_edges[1]++;
  always @(posedge dut.shard_clk[2]) shard_clock_edges[2]++;
  always @(posedge dut.shard_clk[3]) shard_clock_edges[3]++;
  always @(posedge dut.axi_clk) axi_clock_edges++;

  // ==========================================================================
  // Lane and AXI masters
  // ==========================================================================

  // Insert of one TCP flow with SYN, spread over the shards by address
  function automatic logic [175:0] insert_request(input int flow);
    logic [175:0] data;
    data           = '0;
    data[31:0]     = 32'h0a00_0001 + 32'(flow * 7919);
    data[63:32]    = 32'hc0a8_0001 + 32'(flow);
    data[79:64]    = 16'(1024 + flow);
    data[95:80]    = 16'd443;
    data[103:96]   = 8'd6;
    data[127:120]  = 8'h02;
    data[143:128]  = 16'(flow);
    data[173:144]  = 30'(100 + flow);
    data[175:174]  = 2'd1;
    return data;
  endfunction

  task automatic send_net(input logic [175:0] data);
    @(negedge clk);
    net_req_valid = 1'b1;
    net_req_data  = data;
    while (net_req_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    net_req_valid = 1'b0;
    net_sent++;
  endtask

  function automatic logic [175:0] update_request(input int flow, input int step);
    logic [175:0] data;
    data           = insert_request(flow);
    data[127:120]  = 8'h10;
    data[143:128]  = 16'(64 + step);
    data[173:144]  = 30'(200 + step);
    data[175:174]  = 2'd0;
    return data;
  endfunction

  // An insert and then updates of one flow, one request in every cycle
  task automatic send_net_burst(input int flow, input int updates);
    @(negedge clk);
    net_req_valid = 1'b1;
    for (int step = 0; step <= updates; step++) begin
      net_req_data = (step == 0) ? insert_request(flow) : update_request(flow, step);
      while (net_req_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      net_sent++;
    end
    net_req_valid = 1'b0;
  endtask

  task automatic send_host(input logic [175:0] data);
    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_data  = data;
    while (host_req_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    host_req_valid = 1'b0;
    host_sent++;
  endtask

  // AXI inputs change only in the first core cycle of an axi_clk cycle
  // (axi_phase low) and are read in its second (axi_phase high).
  task automatic axi_launch_cycle();
    do @(negedge clk); while (axi_phase !== 1'b0);
  endtask

  task automatic axi_sample_cycle();
    do @(negedge clk); while (axi_phase !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken;
    axi_launch_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do begin
      axi_sample_cycle();
      taken = s_axi_arready === 1'b1;
      axi_launch_cycle();
    end while (!taken);
    s_axi_arvalid = 1'b0;
    do axi_sample_cycle(); while (s_axi_rvalid !== 1'b1);
    data     = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    axi_launch_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    while (s_axi_awvalid || s_axi_wvalid) begin
      axi_sample_cycle();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken    = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_launch_cycle();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    do axi_sample_cycle(); while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A handshake that never completes ends the run.
  initial begin
    repeat (cycle_limit) @(posedge clk);
    $display("FAIL xcheck: no end after %0d cycles, %0d unknown control outputs", cycle_limit, unknown);
    $fatal(1);
  end

  logic [31:0] status;
  logic [1:0]  read_response;
  logic [1:0]  write_response;
  int          wait_cycles;

  // ==========================================================================
  // Idle drain and gate test enables
  // ==========================================================================

  int drain_limit = 40;
  int drain_cycles;
  int result_cycles;
  int edges_before [4];
  int edges_quiet  [4];
  int axi_edges_before;
  int closed_shards;
  int open_shards;

  // The owning shard's buffered write must drain once the block is idle,
  // so that every busy falls and every shard clock stops.
  task automatic idle_drain_case();
    send_net_burst(8, 12);
    result_cycles = 0;
    while (net_results != net_sent && result_cycles <= 100) begin
      @(negedge clk);
      result_cycles++;
    end
    drain_cycles = 0;
    while (dut.shard_busy !== 4'b0000 && drain_cycles <= drain_limit) begin
      @(negedge clk);
      drain_cycles++;
    end
    if (dut.shard_busy !== 4'b0000) begin
      errors++;
      $display("idle drain: shard busy %b still high %0d cycles after the last result", dut.shard_busy, drain_limit);
    end else begin
      $display("idle drain: every shard busy low %0d cycles after the last result", drain_cycles);
      repeat (8) @(negedge clk);
      foreach (edges_before[i]) edges_before[i] = shard_clock_edges[i];
      repeat (50) @(negedge clk);
      foreach (edges_before[i]) begin
        if (shard_clock_edges[i] != edges_before[i]) begin
          errors++;
          $display("idle drain: shard %0d clock had %0d edges in 50 idle cycles", i, shard_clock_edges[i] - edges_before[i]);
        end
      end
    end
  endtask

  // scan_en alone is not a mode. Every gate's test enable follows test_mode
  // only, so the shard gates that are closed stay closed and the divider
  // gate still passes every second pulse.
  task automatic scan_enable_case();
    foreach (edges_before[i]) edges_before[i] = shard_clock_edges[i];
    repeat (8) @(negedge clk);
    foreach (edges_quiet[i]) edges_quiet[i] = shard_clock_edges[i];
    axi_edges_before = axi_clock_edges;
    scan_en = 1'b1;
    repeat (8) @(negedge clk);
    scan_en = 1'b0;
    closed_shards = 0;
    open_shards   = 0;
    foreach (edges_quiet[i]) begin
      if (edges_quiet[i] == edges_before[i]) begin
        closed_shards++;
        if (shard_clock_edges[i] != edges_quiet[i]) begin
          open_shards++;
          $display("scan enable: shard %0d clock had %0d edges in 8 cycles with scan_en 1 and test_mode 0",
                   i, shard_clock_edges[i] - edges_quiet[i]);
        end
      end
    end
    if (closed_shards == 0) begin
      errors++;
      $display("scan enable: no shard clock was stopped before scan_en rose");
    end
    if (open_shards != 0) errors++;
    if (axi_clock_edges - axi_edges_before != 4) begin
      errors++;
      $display("scan enable: axi_clk had %0d edges in 8 core cycles with scan_en 1 and test_mode 0, not 4",
               axi_clock_edges - axi_edges_before);
    end
    if (closed_shards != 0 && open_shards == 0 && axi_clock_edges - axi_edges_before == 4) begin
      $display("scan enable: %0d stopped shard clocks stayed stopped, axi_clk had 4 edges", closed_shards);
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Both resets from power-up, released together after reset_cycles edges
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    checking  = 1'b1;

    // Lane readies after the sweep
    wait_cycles = 0;
    while ((net_req_ready !== 1'b1 || host_req_ready !== 1'b1) && wait_cycles <= ready_limit) begin
      @(negedge clk);
      wait_cycles++;
    end

    // A little traffic on every port
    if (net_req_ready === 1'b1 && host_req_ready === 1'b1) begin
      fork
        for (int flow = 0; flow < 4; flow++) send_net(insert_request(flow));
        for (int flow = 4; flow < 8; flow++) send_host(insert_request(flow));
        begin
          axi_read(12'h004, status, read_response);
          axi_write(12'h008, 32'h3, write_response);
        end
      join
    end

    repeat (idle_cycles) @(negedge clk);

    if (net_req_ready === 1'b1 && host_req_ready === 1'b1) begin
      idle_drain_case();
      scan_enable_case();
      repeat (20) @(negedge clk);
    end
    checking = 1'b0;

    // Verdict
    if (net_req_ready !== 1'b1 || host_req_ready !== 1'b1) begin
      errors++;
      $display("lane readies not high %0d cycles after reset (net %b, host %b)",
               ready_limit, net_req_ready, host_req_ready);
    end else begin
      if (net_results != net_sent || host_results != host_sent) begin
        errors++;
        $display("results: net %0d of %0d, host %0d of %0d", net_results, net_sent, host_results, host_sent);
      end
      if (read_response !== 2'b00 || status[0] !== 1'b1 || write_response !== 2'b00) begin
        errors++;
        $display("AXI: STATUS %h response %b, LANE_CONTROL write response %b", status, read_response, write_response);
      end
    end

    foreach (first_cycle[i]) begin
      if (first_cycle[i] >= 0) $display("%s unknown, first in cycle %0d after reset", signal_name[i], first_cycle[i]);
    end

    if (errors == 0) begin
      $display("PASS xcheck: control outputs known in all %0d cycles after a %0d-cycle reset, ready after %0d, %0d requests answered",
               checked, reset_cycles, wait_cycles, net_results + host_results);
      $finish;
    end
    $display("FAIL xcheck: %0d errors after a %0d-cycle reset, %0d unknown control outputs",
             errors, reset_cycles, unknown);
    $fatal(1);
  end

endmodule
