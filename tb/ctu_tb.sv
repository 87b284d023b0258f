// ============================================================================
// ctu_tb.sv  Self-checking top-level testbench of ctu_top
// ============================================================================

`timescale 1ns/1ps

module ctu_tb;
  import ctu_check_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  real    period_ns     = 0.833;
  int     seed          = 1;
  string  test_name     = "workload";
  int     cycle_limit   = 40000;
  int     error_limit   = 20;
  int     errors        = 0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk        = 1'b0;
  logic          rst_n      = 1'b0;
  logic          axi_rst_n  = 1'b0;
  wire           axi_phase;

  logic [1:0]    req_valid  = 2'b00;
  wire  [1:0]    req_ready;
  logic [175:0]  req_data [2];
  wire  [1:0]    rsp_valid;
  logic [1:0]    rsp_ready  = 2'b00;
  wire  [63:0]   rsp_data [2];

  logic          awvalid    = 1'b0;
  wire           awready;
  logic [11:0]   awaddr     = '0;
  logic [2:0]    awprot     = '0;
  logic          wvalid     = 1'b0;
  wire           wready;
  logic [31:0]   wdata      = '0;
  logic [3:0]    wstrb      = '0;
  wire           bvalid;
  logic          bready     = 1'b0;
  wire  [1:0]    bresp;
  logic          arvalid    = 1'b0;
  wire           arready;
  logic [11:0]   araddr     = '0;
  logic [2:0]    arprot     = '0;
  wire           rvalid;
  logic          rready     = 1'b0;
  wire  [31:0]   rdata;
  wire  [1:0]    rresp;

  logic          scan_en    = 1'b0;
  logic          test_mode  = 1'b0;
  logic [19:0]   scan_in    = '0;
  wire  [19:0]   scan_out;

  ctu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_phase      (axi_phase),
    .net_req_valid  (req_valid[NET]),
    .net_req_ready  (req_ready[NET]),
    .net_req_data   (req_data[NET]),
    .net_rsp_valid  (rsp_valid[NET]),
    .net_rsp_ready  (rsp_ready[NET]),
    .net_rsp_data   (rsp_data[NET]),
    .host_req_valid (req_valid[HOST]),
    .host_req_ready (req_ready[HOST]),
    .host_req_data  (req_data[HOST]),
    .host_rsp_valid (rsp_valid[HOST]),
    .host_rsp_ready (rsp_ready[HOST]),
    .host_rsp_data  (rsp_data[HOST]),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_awprot   (awprot),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_arprot   (arprot),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shard driven directly
  // The top's launch register holds req_data between requests, so a shard
  // behind it never sees a new word while req_valid is low. This shard
  // takes its words from the bench instead. Its clock runs only in the run
  // that tests it.
  logic          direct_clock_on      = 1'b0;
  logic          direct_clk           = 1'b0;
  logic          direct_rst_n         = 1'b1;
  logic          direct_req_valid     = 1'b0;
  logic [194:0]  direct_req_data      = '0;
  wire           direct_req_ready;
  wire           direct_rsp_valid;
  wire  [63:0]   direct_rsp_data;
  wire  [6:0]    direct_rsp_tag;
  wire           direct_rsp_lane;
  wire           direct_busy;
  logic          direct_reg_valid     = 1'b0;
  logic          direct_reg_write     = 1'b0;
  logic [3:0]    direct_reg_addr      = '0;
  logic [1:0]    direct_reg_wdata     = '0;
  wire           direct_reg_rsp_valid;
  wire  [31:0]   direct_reg_rdata;
  wire  [3:0]    direct_scan_out;

  always @(clk)
    direct_clk = clk && direct_clock_on;

  ctu_shard u_direct_shard (
    .clk           (direct_clk),
    .rst_n         (direct_rst_n),
    .req_valid     (direct_req_valid),
    .req_data      (direct_req_data),
    .req_ready     (direct_req_ready),
    .rsp_valid     (direct_rsp_valid),
    .rsp_data      (direct_rsp_data),
    .rsp_tag       (direct_rsp_tag),
    .rsp_lane      (direct_rsp_lane),
    .busy          (direct_busy),
    .reg_valid     (direct_reg_valid),
    .reg_write     (direct_reg_write),
    .reg_addr      (direct_reg_addr),
    .reg_wdata     (direct_reg_wdata),
    .reg_rsp_valid (direct_reg_rsp_valid),
    .reg_rdata     (direct_reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (direct_scan_out)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", edge_count, $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopped early", errors);
      $finish;
    end
  endfunction

  function automatic void finish_test();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // ==========================================================================
  // Clock and timing points
  // ==========================================================================

  // Inputs change 0.1 ns after each rising edge and outputs are sampled at
  // the falling edge, so zero-delay netlists and gated clocks see no race.
  int      edge_count = 0;
  event    drive_point;
  realtime high_time  = 0.416;
  realtime low_time   = 0.417;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time  = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count++;
    check_edge();
    if (edge_count > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, test %s did not end", edge_count, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    #(0.05);
    -> drive_point;
    #(0.05);
    drive_lanes();
  end

  // The first edge ends a cycle without a falling edge, so that cycle is
  // sampled once at 0.1 ns to give the first edge real port values.
  bit first_sample = 1'b0;

  initial
    #(0.1) first_sample = 1'b1;

  always @(negedge clk or posedge first_sample)
    sample_ports();

  // ==========================================================================
  // Sampled ports
  // ==========================================================================

  // sampled values are from the cycle before the edge being checked,
  // previous ones from the cycle before that
  logic          sampled_rst_n     = 1'b0;
  logic          sampled_axi_rst_n = 1'b0;
  logic          sampled_axi_phase;
  logic [1:0]    sampled_req_valid;
  logic [1:0]    sampled_req_ready;
  logic [175:0]  sampled_req_data [2];
  logic [1:0]    sampled_rsp_valid;
  logic [1:0]    sampled_rsp_ready;
  logic [63:0]   sampled_rsp_data [2];
  logic          sampled_awvalid, sampled_awready;
  logic          sampled_wvalid, sampled_wready;
  logic          sampled_bvalid, sampled_bready;
  logic [1:0]    sampled_bresp;
  logic          sampled_arvalid, sampled_arready;
  logic          sampled_rvalid, sampled_rready;
  logic [1:0]    sampled_rresp;
  logic [31:0]   sampled_rdata;

  logic          previous_rst_n;
  logic          previous_axi_phase;
  logic [1:0]    previous_rsp_valid;
  logic [1:0]    previous_rsp_ready;
  logic [63:0]   previous_rsp_data [2];
  logic          previous_awready, previous_wready, previous_arready;
  logic          previous_bvalid, previous_rvalid;
  logic [1:0]    previous_bresp, previous_rresp;
  logic [31:0]   previous_rdata;

  // last AXI edge
  logic          last_axi_bvalid, last_axi_bready;
  logic          last_axi_rvalid, last_axi_rready;
  logic [1:0]    last_axi_bresp, last_axi_rresp;
  logic [31:0]   last_axi_rdata;
  bit            last_axi_known = 0;

  function automatic void sample_ports();
    previous_rst_n      = sampled_rst_n;
    previous_axi_phase  = sampled_axi_phase;
    previous_rsp_valid  = sampled_rsp_valid;
    previous_rsp_ready  = sampled_rsp_ready;
    previous_rsp_data   = sampled_rsp_data;
    previous_awready    = sampled_awready;
    previous_wready     = sampled_wready;
    previous_bvalid     = sampled_bvalid;
    previous_bresp      = sampled_bresp;
    previous_arready    = sampled_arready;
    previous_rvalid     = sampled_rvalid;
    previous_rresp      = sampled_rresp;
    previous_rdata      = sampled_rdata;

    sampled_rst_n       = rst_n;
    sampled_axi_rst_n   = axi_rst_n;
    sampled_axi_phase   = axi_phase;
    sampled_req_valid   = req_valid;
    sampled_req_ready   = req_ready;
    sampled_req_data[0] = req_data[0];
    sampled_req_data[1] = req_data[1];
    sampled_rsp_valid   = rsp_valid;
    sampled_rsp_ready   = rsp_ready;
    sampled_rsp_data[0] = rsp_data[0];
    sampled_rsp_data[1] = rsp_data[1];
    sampled_awvalid     = awvalid;
    sampled_awready     = awready;
    sampled_wvalid      = wvalid;
    sampled_wready      = wready;
    sampled_bvalid      = bvalid;
    sampled_bready      = bready;
    sampled_bresp       = bresp;
    sampled_arvalid     = arvalid;
    sampled_arready     = arready;
    sampled_rvalid      = rvalid;
    sampled_rready      = rready;
    sampled_rdata       = rdata;
    sampled_rresp       = rresp;
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef struct {
    logic [11:0]  line;
    logic [175:0] request;
    int           accept_edge;
    int           valid_edge;
    bit           uncontended;
  } pending_t;

  typedef struct {
    int           shard;
    int           status;
    logic [15:0]  length;
    bit           counted;
  } record_t;

  typedef struct {
    logic [11:0]  address;
    int           shard;
    int           word;
    logic [31:0]  value;
    logic [31:0]  count_at_response;
    int           accepted_at [2];
    int           observed_at [2];
  } deferred_t;

  line_track     tracks [4096];
  pending_t      outstanding [2][$];
  record_t       records [2][$];
  int            observed [2];
  deferred_t     deferred [$];
  logic [63:0]   model_expect [2][$];

  logic [31:0]   shard_count [4][9];
  bit            freeze [4];
  bit            shard_touched [4];
  int            shard_epoch_edge [4];
  logic [31:0]   holds_floor [4];
  logic [31:0]   lane_accepted [2];
  logic [31:0]   lane_results [2];
  logic [31:0]   accepted_before_edge [2];
  logic [31:0]   results_before_edge [2];
  logic [1:0]    lane_control = 2'b11;
  int            lane_control_edge = 0;
  bit            lane_control_changing = 0;

  // reference state just before the last core reset
  logic [31:0]   reset_shard_count [4][9];
  logic [31:0]   reset_lane_accepted [2];
  logic [31:0]   reset_lane_results [2];
  logic [1:0]    reset_lane_control;
  bit            reset_freeze [4];

  // statistics
  int            results_checked = 0;
  int            status_seen [8];
  int            latency_max = 0;
  int            hypothesis_max = 1;
  int            outstanding_max [2];

  // window measurement
  bit            window_on = 0;
  int            window_accepted [2];
  int            window_edges = 0;

  function automatic void flush_core();
    reset_shard_count    = shard_count;
    reset_lane_accepted  = lane_accepted;
    reset_lane_results   = lane_results;
    reset_lane_control   = lane_control;
    reset_freeze         = freeze;
    foreach (tracks[i])
      tracks[i] = null;
    for (int lane = 0; lane < 2; lane++) begin
      outstanding[lane].delete();
      records[lane].delete();
      model_expect[lane].delete();
      observed[lane]      = 0;
      lane_accepted[lane] = 0;
      lane_results[lane]  = 0;
    end
    deferred.delete();
    for (int shard = 0; shard < 4; shard++) begin
      for (int word = 0; word < 9; word++)
        shard_count[shard][word] = 0;
      freeze[shard]           = 0;
      shard_touched[shard]    = 0;
      shard_epoch_edge[shard] = edge_count;
      holds_floor[shard]      = 0;
    end
    lane_control      = 2'b11;
    lane_control_edge = edge_count;
  endfunction

  function automatic line_track track_of(logic [11:0] line);
    if (tracks[line] == null)
      tracks[line] = new(line);
    return tracks[line];
  endfunction

  function automatic int event_amount(record_t record, int word);
    case (word)
      WORD_REQUESTS:  return 1;
      WORD_UPDATES:   return record.status == UPDATED;
      WORD_MISSES:    return record.status == MISS;
      WORD_INSERTS:   return record.status == INSERTED;
      WORD_CONFLICTS: return record.status == CONFLICT;
      WORD_DELETES:   return record.status == DELETED;
      WORD_BYTES:     return record.status == UPDATED ? int'(record.length) : 0;
      default:        return 0;
    endcase
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int   core_low = 0, core_high = 0, axi_low = 0;
  int   core_low_prev, core_high_prev, axi_low_prev;
  int   core_reset_edge   = 0;
  int   both_low_edge     = 0;
  bit   judging           = 0;
  bit   ready_since_reset [2];
  byte  core_state_log [$];

  localparam byte CORE_UNKNOWN = 0;
  localparam byte CORE_BUSY    = 1;
  localparam byte CORE_READY   = 2;

  // The AXI slave learns of a core reset and of the sweep's end through a
  // crossing, so the first 4 cycles of a reset and the cycles from 256 to 308
  // after its release are taken as either state.
  function automatic byte core_state_now();
    if (core_low >= 4)
      return CORE_BUSY;
    if (core_low == 0 && core_high <= 256)
      return CORE_BUSY;
    if (core_low == 0 && core_high >= 308)
      return CORE_READY;
    return CORE_UNKNOWN;
  endfunction

  function automatic void core_states_between(int first, int last, output bit all_busy,
                                              output bit all_ready);
    all_busy  = 1;
    all_ready = 1;
    for (int e = first; e <= last; e++) begin
      if (e >= core_state_log.size() || core_state_log[e] != CORE_BUSY)
        all_busy = 0;
      if (e >= core_state_log.size() || core_state_log[e] != CORE_READY)
        all_ready = 0;
    end
  endfunction

  // ==========================================================================
  // AXI tracking
  // ==========================================================================

  bit   axi_edge_now  = 0;
  bit   aw_fire_now, w_fire_now, b_fire_now, ar_fire_now, r_fire_now;
  bit   aw_got = 0, w_got = 0, write_taken = 0, write_answered = 0;
  bit   read_taken = 0, read_answered = 0;
  int   write_take_edge = 0, read_take_edge = 0;

  // ==========================================================================
  // Edge checks
  // ==========================================================================

  bit   expect_idle       = 0;

  function automatic void check_edge();
    byte state;

    // core reset runs count core_clk edges
    core_low_prev  = core_low;
    core_high_prev = core_high;
    if (sampled_rst_n) begin
      core_high++;
      core_low = 0;
    end
    else begin
      core_low++;
      core_high = 0;
    end

    // AXI reset runs count axi_clk edges, which the divider marks with axi_phase
    axi_edge_now  = sampled_axi_phase === 1'b1;
    axi_low_prev  = axi_low;
    if (axi_edge_now)
      axi_low = sampled_axi_rst_n ? 0 : axi_low + 1;

    if (!sampled_rst_n && !sampled_axi_rst_n)
      both_low_edge = edge_count;
    if (!judging && core_low_prev >= 2 && edge_count - both_low_edge <= 1)
      judging = 1;

    state = core_state_now();
    while (core_state_log.size() <= edge_count)
      core_state_log.push_back(CORE_UNKNOWN);
    core_state_log[edge_count] = state;

    for (int lane = 0; lane < 2; lane++) begin
      accepted_before_edge[lane] = lane_accepted[lane];
      results_before_edge[lane]  = lane_results[lane];
    end

    if (core_low == 1) begin
      flush_core();
      core_reset_edge      = edge_count;
      ready_since_reset[0] = 0;
      ready_since_reset[1] = 0;
    end
    if ((axi_edge_now && axi_low == 1) || both_low_edge == edge_count) begin
      aw_got         = 0;
      w_got          = 0;
      write_taken    = 0;
      read_taken     = 0;
      write_answered = 0;
      read_answered  = 0;
      last_axi_known = 0;
    end

    if (!judging)
      return;

    check_phase();
    for (int lane = 0; lane < 2; lane++)
      check_lane_ready(lane);
    for (int lane = 0; lane < 2; lane++)
      check_results(lane);
    for (int lane = 0; lane < 2; lane++)
      check_requests(lane);
    check_axi();
    check_idle();
    evaluate_deferred(0);
    if (window_on)
      window_edges++;
  endfunction

  // --------------------------------------------------------------------------
  // Divider phase
  // --------------------------------------------------------------------------

  function automatic void check_phase();
    if (edge_count - both_low_edge > 6 && sampled_axi_phase === previous_axi_phase)
      fail($sformatf("axi_phase stayed at %b for two cycles", sampled_axi_phase));
    if (sampled_axi_phase !== 1'b0 && sampled_axi_phase !== 1'b1)
      fail("axi_phase is unknown");
  endfunction

  // --------------------------------------------------------------------------
  // Request side
  // --------------------------------------------------------------------------

  function automatic void check_lane_ready(int lane);
    bit ready;
    bit full;

    ready = sampled_req_ready[lane];
    if (ready !== 1'b0 && ready !== 1'b1)
      fail($sformatf("lane %0d req_ready is unknown", lane));
    if (core_low_prev >= 2 && ready)
      fail($sformatf("lane %0d req_ready high after %0d edges of core reset", lane, core_low_prev));
    if (core_low_prev == 0 && core_high_prev <= 256 && ready)
      fail($sformatf("lane %0d req_ready high %0d cycles after reset release, before the sweep can end",
                     lane, core_high_prev));
    if (core_low_prev == 0 && core_high_prev > 256 && ready)
      ready_since_reset[lane] = 1;
    if (core_low_prev == 0 && core_high_prev == 301 && lane_control[lane] && !ready_since_reset[lane])
      fail($sformatf("lane %0d req_ready not high within 300 cycles of reset release", lane));
    if (!lane_control[lane] && !lane_control_changing && edge_count - 1 >= lane_control_edge + 4 && ready)
      fail($sformatf("lane %0d req_ready high with the lane disabled since cycle %0d",
                     lane, lane_control_edge));

    full = outstanding[lane].size() >= 128 &&
           !(sampled_rsp_valid[lane] && sampled_rsp_ready[lane] && sampled_rst_n);
    if (full && ready)
      fail($sformatf("lane %0d req_ready high with 128 results awaiting transfer", lane));
  endfunction

  function automatic void check_requests(int lane);
    pending_t entry;
    record_t  record;
    int       shard;

    if (!(sampled_req_valid[lane] && sampled_req_ready[lane] && sampled_rst_n))
      return;

    entry.request     = sampled_req_data[lane];
    entry.line        = request_line(entry.request);
    entry.accept_edge = edge_count;
    entry.valid_edge  = -1;
    entry.uncontended = outstanding[0].size() == 0 && outstanding[1].size() == 0;
    for (int other = 0; other < 2; other++)
      foreach (outstanding[other][i])
        outstanding[other][i].uncontended = 0;
    outstanding[lane].push_back(entry);
    track_of(entry.line).accept(lane, entry.request);

    shard             = entry.line[1:0];
    record.shard      = shard;
    record.status     = -1;
    record.length     = length_of(entry.request);
    record.counted    = 0;
    records[lane].push_back(record);
    shard_touched[shard] = 1;

    lane_accepted[lane]++;
    if (window_on)
      window_accepted[lane]++;
    if (outstanding[lane].size() > outstanding_max[lane])
      outstanding_max[lane] = outstanding[lane].size();
  endfunction

  // --------------------------------------------------------------------------
  // Result side
  // --------------------------------------------------------------------------

  function automatic void check_results(int lane);
    pending_t    head;
    logic [63:0] got;
    logic [63:0] expected;
    int          choices;
    int          latency;
    int          status;
    int          shard;

    // held result
    if (previous_rst_n && previous_rsp_valid[lane] && !previous_rsp_ready[lane] && core_low_prev == 0) begin
      if (!sampled_rsp_valid[lane])
        fail($sformatf("lane %0d rsp_valid dropped before the transfer", lane));
      else if (sampled_rsp_data[lane] !== previous_rsp_data[lane])
        fail($sformatf("lane %0d rsp_data changed while waiting: %h then %h",
                       lane, previous_rsp_data[lane], sampled_rsp_data[lane]));
    end

    if (sampled_rsp_valid[lane] !== 1'b0 && sampled_rsp_valid[lane] !== 1'b1)
      fail($sformatf("lane %0d rsp_valid is unknown", lane));
    if (sampled_rsp_valid[lane] !== 1'b1)
      return;

    // reset drops results in flight, and any still offered are not judged
    if (core_low_prev >= 16) begin
      fail($sformatf("lane %0d rsp_valid high after 16 cycles of core reset", lane));
      return;
    end
    if (core_low >= 1 || core_low_prev >= 1)
      return;
    if (outstanding[lane].size() == 0) begin
      fail($sformatf("lane %0d result %h with no request awaiting one", lane, sampled_rsp_data[lane]));
      return;
    end

    head = outstanding[lane][0];
    if (head.valid_edge < 0) begin
      latency = edge_count - 1 - head.accept_edge;
      outstanding[lane][0].valid_edge = edge_count - 1;
      if (head.uncontended) begin
        if (latency > latency_max)
          latency_max = latency;
        if (latency != 16)
          fail($sformatf("lane %0d uncontended latency %0d cycles, the specification gives 16 (limit 18)",
                         lane, latency));
      end
    end

    if (!(sampled_rsp_ready[lane] && sampled_rst_n))
      return;

    // transfer
    void'(outstanding[lane].pop_front());
    got = sampled_rsp_data[lane];
    if (!tracks[head.line].observe(lane, got, expected, choices))
      fail($sformatf("lane %0d result %h, expected %h, for request %h on line %03h",
                     lane, got, expected, head.request, head.line));
    if (choices > hypothesis_max)
      hypothesis_max = choices;
    if (choices > HYPOTHESIS_LIMIT)
      fail($sformatf("line %03h has %0d possible orders; the test cannot judge it", head.line, choices));

    if (model_expect[lane].size() > 0) begin
      expected = model_expect[lane].pop_front();
      if (got !== expected)
        fail($sformatf("lane %0d result %h, the reference model vector gives %h", lane, got, expected));
    end

    status = got[63:61];
    shard  = head.line[1:0];
    status_seen[status]++;
    results_checked++;
    lane_results[lane]++;

    records[lane][observed[lane]].status  = status;
    records[lane][observed[lane]].counted = !freeze[shard];
    for (int word = WORD_REQUESTS; word <= WORD_BYTES; word++)
      if (!freeze[shard])
        shard_count[shard][word] += event_amount(records[lane][observed[lane]], word);
    observed[lane]++;
  endfunction

  // --------------------------------------------------------------------------
  // AXI slave
  // --------------------------------------------------------------------------

  function automatic void check_axi();
    if (axi_low_prev >= 2 && (sampled_awready || sampled_wready || sampled_arready))
      fail($sformatf("AXI ready outputs %b%b%b (aw w ar) high after %0d axi_clk edges of AXI reset",
                     sampled_awready, sampled_wready, sampled_arready, axi_low_prev));
    // A response valid may fall in reset without its transfer, and it must
    // be low from the edge at which the readies fall.
    if (axi_low_prev >= 2 && (sampled_bvalid || sampled_rvalid))
      fail($sformatf("AXI response valids %b%b (b r) high after %0d axi_clk edges of AXI reset",
                     sampled_bvalid, sampled_rvalid, axi_low_prev));

    // outputs move only after axi_clk edges, except while the divider is reset
    if (edge_count - both_low_edge > 6 && previous_axi_phase === 1'b0) begin
      if ({sampled_awready, sampled_wready, sampled_arready, sampled_bvalid, sampled_bresp,
           sampled_rvalid, sampled_rresp, sampled_rdata} !==
          {previous_awready, previous_wready, previous_arready, previous_bvalid, previous_bresp,
           previous_rvalid, previous_rresp, previous_rdata})
        fail("AXI output changed at a core_clk edge that is not an axi_clk edge");
    end

    aw_fire_now  = 0;
    w_fire_now   = 0;
    b_fire_now   = 0;
    ar_fire_now  = 0;
    r_fire_now   = 0;
    if (!axi_edge_now || !sampled_axi_rst_n || (axi_low_prev >= 1 && axi_low_prev < 8))
      return;

    if (sampled_bvalid && sampled_rvalid)
      fail("write and read responses valid together");

    // held responses
    if (last_axi_known && last_axi_bvalid && !last_axi_bready) begin
      if (!sampled_bvalid)
        fail("bvalid dropped before the transfer");
      else if (sampled_bresp !== last_axi_bresp)
        fail("bresp changed while waiting");
    end
    if (last_axi_known && last_axi_rvalid && !last_axi_rready) begin
      if (!sampled_rvalid)
        fail("rvalid dropped before the transfer");
      else if (sampled_rresp !== last_axi_rresp || sampled_rdata !== last_axi_rdata)
        fail("rresp or rdata changed while waiting");
    end
    last_axi_known  = 1;
    last_axi_bvalid = sampled_bvalid;
    last_axi_bready = sampled_bready;
    last_axi_bresp  = sampled_bresp;
    last_axi_rvalid = sampled_rvalid;
    last_axi_rready = sampled_rready;
    last_axi_rresp  = sampled_rresp;
    last_axi_rdata  = sampled_rdata;

    if (sampled_bvalid && !write_taken)
      fail("bvalid with no write taken");
    if (sampled_rvalid && !read_taken)
      fail("rvalid with no read taken");
    if (sampled_bvalid)
      write_answered = 1;
    if (sampled_rvalid)
      read_answered = 1;
    if (write_taken && !write_answered && edge_count - write_take_edge > 33) begin
      fail("write not answered within 16 axi_clk cycles");
      write_answered = 1;
    end
    if (read_taken && !read_answered && edge_count - read_take_edge > 33) begin
      fail("read not answered within 16 axi_clk cycles");
      read_answered = 1;
    end

    aw_fire_now = sampled_awvalid && sampled_awready;
    w_fire_now  = sampled_wvalid && sampled_wready;
    b_fire_now  = sampled_bvalid && sampled_bready;
    ar_fire_now = sampled_arvalid && sampled_arready;
    r_fire_now  = sampled_rvalid && sampled_rready;

    if (b_fire_now) begin
      write_taken    = 0;
      write_answered = 0;
    end
    if (r_fire_now) begin
      read_taken    = 0;
      read_answered = 0;
    end
    if (aw_fire_now)
      aw_got = 1;
    if (w_fire_now)
      w_got = 1;
    if (aw_got && w_got) begin
      aw_got          = 0;
      w_got           = 0;
      write_taken     = 1;
      write_answered  = 0;
      write_take_edge = edge_count;
    end
    if (ar_fire_now) begin
      read_taken     = 1;
      read_answered  = 0;
      read_take_edge = edge_count;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Idle stretch
  // --------------------------------------------------------------------------

  function automatic void check_idle();
    if (!expect_idle)
      return;
    if (sampled_req_ready !== 2'b11)
      fail($sformatf("req_ready %b while idle", sampled_req_ready));
    if (sampled_rsp_valid !== 2'b00)
      fail($sformatf("rsp_valid %b while idle", sampled_rsp_valid));
    if (sampled_bvalid || sampled_rvalid)
      fail("AXI response while idle");
  endfunction

  // --------------------------------------------------------------------------
  // Counter reads in traffic
  // --------------------------------------------------------------------------

  function automatic void evaluate_deferred(bit final_call);
    deferred_t entry;
    int        index;
    logic [31:0] upper;

    index = 0;
    while (index < deferred.size()) begin
      entry = deferred[index];
      if (observed[0] < entry.accepted_at[0] || observed[1] < entry.accepted_at[1]) begin
        if (final_call)
          fail($sformatf("counter read at %03h left unjudged", entry.address));
        index++;
        continue;
      end
      upper = entry.count_at_response;
      for (int lane = 0; lane < 2; lane++)
        for (int seq = entry.observed_at[lane]; seq < entry.accepted_at[lane]; seq++)
          if (records[lane][seq].shard == entry.shard && records[lane][seq].counted)
            upper += event_amount(records[lane][seq], entry.word);
      if (entry.value > upper)
        fail($sformatf("counter %03h read %0d in traffic, above %0d, its value after the access",
                       entry.address, entry.value, upper));
      deferred.delete(index);
    end
  endfunction

  // ==========================================================================
  // Lane drivers
  // ==========================================================================

  logic [175:0]  lane_queue [2][$];
  int            lane_gap [2][$];
  int            gap_left [2];
  bit            presenting [2];
  bit            traffic_on [2];
  int            traffic_rate [2];
  int            valid_into_reset = 0;
  int            rsp_mode [2];
  int            rsp_percent [2];

  localparam int RSP_ALWAYS = 0;
  localparam int RSP_RANDOM = 1;
  localparam int RSP_HOLD   = 2;

  function automatic void drive_lanes();
    for (int lane = 0; lane < 2; lane++) begin

      // transfer at the last edge
      if (presenting[lane] && sampled_req_valid[lane] && sampled_req_ready[lane] && sampled_rst_n) begin
        void'(lane_queue[lane].pop_front());
        void'(lane_gap[lane].pop_front());
        presenting[lane] = 0;
      end

      // generated traffic
      if (lane_queue[lane].size() == 0 && traffic_on[lane] && rst_n)
        if ($urandom_range(99) < traffic_rate[lane]) begin
          lane_queue[lane].push_back(next_request(lane));
          lane_gap[lane].push_back(0);
        end

      if (!rst_n) begin
        req_valid[lane] = valid_into_reset > 0 && presenting[lane];
        if (!req_valid[lane])
          presenting[lane] = 0;
      end
      else if (presenting[lane])
        req_valid[lane] = 1'b1;
      else if (lane_queue[lane].size() > 0) begin
        if (gap_left[lane] < 0)
          gap_left[lane] = lane_gap[lane][0];
        if (gap_left[lane] > 0) begin
          gap_left[lane]--;
          req_valid[lane] = 1'b0;
          req_data[lane]  = random_request();
        end
        else begin
          gap_left[lane]   = -1;
          presenting[lane] = 1;
          req_valid[lane]  = 1'b1;
          req_data[lane]   = lane_queue[lane][0];
        end
      end
      else begin
        req_valid[lane] = 1'b0;
        req_data[lane]  = random_request();
      end

      case (rsp_mode[lane])
        RSP_ALWAYS: rsp_ready[lane] = 1'b1;
        RSP_HOLD:   rsp_ready[lane] = 1'b0;
        default:    rsp_ready[lane] = $urandom_range(99) < rsp_percent[lane];
      endcase
    end
    if (!rst_n && valid_into_reset > 0)
      valid_into_reset--;
  endfunction

  function automatic void push_request(int lane, logic [175:0] request, int gap = 0);
    lane_queue[lane].push_back(request);
    lane_gap[lane].push_back(gap);
  endfunction

  // ==========================================================================
  // Direct shard driver and checks
  // ==========================================================================

  typedef struct {
    logic [194:0] word;
    logic [175:0] request;
    logic [63:0]  result;
  } direct_entry_t;

  line_t          direct_lines [1024];
  direct_entry_t  direct_queue [$];
  direct_entry_t  direct_expect [$];
  direct_entry_t  direct_presented;
  logic [194:0]   direct_last_word = '0;
  logic [6:0]     direct_tag       = '0;
  bit             direct_hold_data = 0;
  bit             direct_judging   = 0;
  int             direct_sent      = 0;
  int             direct_results   = 0;
  int             direct_late      = 0;

  logic           direct_sampled_req_valid;
  logic [194:0]   direct_sampled_req_data;
  logic           direct_sampled_req_ready;
  logic           direct_sampled_rsp_valid;
  logic [63:0]    direct_sampled_rsp_data;
  logic [6:0]     direct_sampled_rsp_tag;
  logic           direct_sampled_rsp_lane;
  logic           direct_sampled_busy;
  logic           direct_sampled_reg_rsp_valid;
  logic [31:0]    direct_sampled_reg_rdata;

  always @(negedge direct_clk) begin
    direct_sampled_req_valid     = direct_req_valid;
    direct_sampled_req_data      = direct_req_data;
    direct_sampled_req_ready     = direct_req_ready;
    direct_sampled_rsp_valid     = direct_rsp_valid;
    direct_sampled_rsp_data      = direct_rsp_data;
    direct_sampled_rsp_tag       = direct_rsp_tag;
    direct_sampled_rsp_lane      = direct_rsp_lane;
    direct_sampled_busy          = direct_busy;
    direct_sampled_reg_rsp_valid = direct_reg_rsp_valid;
    direct_sampled_reg_rdata     = direct_reg_rdata;
  end

  always @(posedge direct_clk) begin
    check_direct_edge();
    #(0.1);
    drive_direct();
  end

  function automatic logic [194:0] random_word();
    return 195'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
  endfunction

  function automatic logic [194:0] shard_word(logic [175:0] request, logic lane, logic [6:0] tag);
    logic [119:0] key;
    logic         direction;
    logic [11:0]  line;
    canonical(request, key, direction);
    line = request_line(request);
    return {lane, tag, direction, line[11:2], request[175:120], key};
  endfunction

  function automatic void push_direct(logic [175:0] request);
    direct_entry_t entry;
    entry.request = request;
    entry.word    = shard_word(request, 1'($urandom()), direct_tag);
    entry.result  = 'x;
    direct_tag++;
    direct_queue.push_back(entry);
  endfunction

  // The result is predicted when the word is sent, since the shard applies
  // requests in the order it takes them.
  function automatic void drive_direct();
    direct_entry_t entry;
    int            index;

    if (direct_rst_n && direct_judging && direct_queue.size() > 0 && direct_sampled_req_ready === 1'b1) begin
      entry            = direct_queue.pop_front();
      index            = int'(entry.word[185:176]);
      entry.result     = apply_request(direct_lines[index], entry.request, {entry.word[185:176], 2'b00});
      direct_req_valid = 1'b1;
      direct_req_data  = entry.word;
      direct_presented = entry;
      direct_last_word = entry.word;
    end
    else begin
      direct_req_valid = 1'b0;
      direct_req_data  = direct_hold_data ? direct_last_word : random_word();
    end
  endfunction

  // Requests sampled at earlier edges and not yet answered must keep busy
  // high, up to and including the cycle of their result.
  function automatic void check_direct_edge();
    direct_entry_t head;

    if (!direct_judging)
      return;

    if (direct_expect.size() > 0 && direct_sampled_busy !== 1'b1)
      fail($sformatf("direct shard busy %b with %0d requests awaiting results", direct_sampled_busy,
                     direct_expect.size()));

    if (direct_sampled_rsp_valid !== 1'b0 && direct_sampled_rsp_valid !== 1'b1)
      fail("direct shard rsp_valid is unknown");
    else if (direct_sampled_rsp_valid) begin
      if (direct_expect.size() == 0)
        fail($sformatf("direct shard result lane %0d tag %0d %h with no request awaiting one",
                       direct_sampled_rsp_lane, direct_sampled_rsp_tag, direct_sampled_rsp_data));
      else begin
        head = direct_expect.pop_front();
        if ({direct_sampled_rsp_lane, direct_sampled_rsp_tag, direct_sampled_rsp_data} !==
            {head.word[194], head.word[193:187], head.result})
          fail($sformatf("direct shard result lane %0d tag %0d %h, expected lane %0d tag %0d %h for request %h",
                         direct_sampled_rsp_lane, direct_sampled_rsp_tag, direct_sampled_rsp_data,
                         head.word[194], head.word[193:187], head.result, head.request));
        direct_results++;
      end
    end

    if (direct_sampled_req_valid === 1'b1) begin
      if (direct_sampled_req_data !== direct_presented.word)
        fail("direct shard request word changed in its cycle");
      direct_expect.push_back(direct_presented);
      direct_sent++;
      if (direct_sampled_req_ready !== 1'b1)
        direct_late++;
    end
  endfunction

  task automatic direct_power_up();
    int waited;

    direct_judging  = 0;
    direct_clock_on = 1'b1;
    direct_rst_n    = 1'b0;
    repeat (16) @(drive_point);
    direct_rst_n = 1'b1;
    foreach (direct_lines[i])
      direct_lines[i] = '0;
    direct_queue.delete();
    direct_expect.delete();
    direct_sent    = 0;
    direct_results = 0;
    direct_late    = 0;

    waited = 0;
    while (direct_sampled_req_ready !== 1'b1) begin
      @(drive_point);
      waited++;
      if (waited > 300) begin
        fail("direct shard req_ready not high within 300 cycles of reset release");
        return;
      end
    end
    direct_judging = 1;
  endtask

  task automatic direct_wait_results(int limit = 400);
    int waited;
    waited = 0;
    while (direct_queue.size() > 0 || direct_expect.size() > 0 || direct_req_valid) begin
      @(drive_point);
      waited++;
      if (waited > limit) begin
        fail($sformatf("direct shard requests did not drain: queued %0d, awaiting results %0d",
                       direct_queue.size(), direct_expect.size()));
        return;
      end
    end
  endtask

  task automatic direct_wait_quiet(int limit, output int waited);
    waited = 0;
    while (direct_sampled_busy !== 1'b0) begin
      @(drive_point);
      waited++;
      if (waited > limit)
        return;
    end
  endtask

  // A register access is answered 1 to 4 cycles after its cycle
  task automatic direct_read(int word, output logic [31:0] value);
    bit answered;

    direct_reg_addr  = 4'(word);
    direct_reg_write = 1'b0;
    direct_reg_valid = 1'b1;
    @(drive_point);
    direct_reg_valid = 1'b0;
    answered         = 0;
    value            = 'x;
    for (int waited = 0; waited < 4 && !answered; waited++) begin
      @(drive_point);
      if (direct_sampled_reg_rsp_valid === 1'b1) begin
        answered = 1;
        value    = direct_sampled_reg_rdata;
      end
    end
    if (!answered)
      fail($sformatf("direct shard register word %0d not answered within 4 cycles", word));
  endtask

  // ==========================================================================
  // Flows and requests
  // ==========================================================================

  logic [175:0]  pool [$];
  int            pool_split = 0;
  int            weight [4] = '{60, 25, 5, 10};
  int            reverse_percent = 40;
  int            fixed_flags = -1;
  int            stamp = 0;

  function automatic logic [175:0] random_request();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [29:0] next_stamp();
    stamp++;
    return 30'(stamp);
  endfunction

  function automatic logic [175:0] random_flow(logic [11:0] mask, logic [11:0] value);
    logic [175:0] flow;
    logic [7:0]   proto;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      proto = ($urandom_range(9) == 0) ? 8'd17 : 8'd6;
      flow  = make_request($urandom(), $urandom(), 16'($urandom()), 16'($urandom()),
                           proto, 16'($urandom()), 8'd0, 16'd0, 30'd0, OP_UPDATE);
      if ((request_line(flow) & mask) == value)
        return flow;
    end
    fail("no flow found for a line pattern");
    return flow;
  endfunction

  function automatic logic [175:0] colliding_flow(logic [175:0] owner);
    logic [175:0] other;
    logic [11:0]  line;
    line  = request_line(owner);
    other = owner;
    for (int step = 1; step < 65536; step++) begin
      other[119:104] = owner[119:104] + 16'(step);
      if (request_line(other) == line)
        return other;
    end
    fail("no colliding flow found");
    return other;
  endfunction

  function automatic logic [7:0] random_flags();
    int pick;
    pick = $urandom_range(99);
    if (pick < 40) return FLAG_ACK | FLAG_PSH;
    if (pick < 60) return FLAG_ACK;
    if (pick < 68) return FLAG_SYN;
    if (pick < 76) return FLAG_SYN | FLAG_ACK;
    if (pick < 82) return FLAG_FIN;
    if (pick < 88) return FLAG_FIN | FLAG_ACK;
    if (pick < 92) return FLAG_RST;
    if (pick < 96) return 8'h00;
    return 8'($urandom());
  endfunction

  function automatic logic [1:0] random_opcode();
    int pick;
    int total;
    total = weight[0] + weight[1] + weight[2] + weight[3];
    pick  = $urandom_range(total - 1);
    for (int opcode = 0; opcode < 4; opcode++) begin
      if (pick < weight[opcode])
        return 2'(opcode);
      pick -= weight[opcode];
    end
    return OP_UPDATE;
  endfunction

  function automatic logic [175:0] next_request(int lane);
    logic [175:0] flow;
    int           index;
    if (pool.size() == 0)
      return with_fields(random_flow(0, 0), random_opcode(), random_flags(),
                         16'($urandom()), next_stamp());
    index = $urandom_range(pool.size() - 1);
    if (pool_split && pool.size() > 1)
      index = (index & ~1) | lane;
    if (index >= pool.size())
      index = lane;
    flow = pool[index];
    if ($urandom_range(99) < reverse_percent)
      flow = swap_endpoints(flow);
    return with_fields(flow, random_opcode(), fixed_flags < 0 ? random_flags() : 8'(fixed_flags),
                       16'($urandom_range(40, 1500)), next_stamp());
  endfunction

  function automatic void fill_pool(int count, logic [11:0] mask, logic [11:0] value);
    pool.delete();
    for (int i = 0; i < count; i++)
      pool.push_back(random_flow(mask, value));
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(drive_point);
  endtask

  task automatic wait_drain(int limit = 4000);
    int waited;
    waited = 0;
    while (lane_queue[0].size() || lane_queue[1].size() || outstanding[0].size() ||
           outstanding[1].size() || presenting[0] || presenting[1]) begin
      @(drive_point);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests did not drain: queued %0d/%0d, awaiting results %0d/%0d",
                       lane_queue[0].size(), lane_queue[1].size(),
                       outstanding[0].size(), outstanding[1].size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_lanes_ready(int limit = 400);
    int waited;
    waited = 0;
    while (sampled_req_ready !== 2'b11 || core_state_now() != CORE_READY) begin
      @(drive_point);
      waited++;
      if (waited > limit) begin
        fail("lanes did not become ready");
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_on[0] = 0;
    traffic_on[1] = 0;
  endtask

  task automatic start_traffic(int rate = 100);
    traffic_rate[0] = rate;
    traffic_rate[1] = rate;
    traffic_on[0]   = 1;
    traffic_on[1]   = 1;
  endtask

  task automatic set_rsp(int lane, int mode, int percent = 100);
    rsp_mode[lane]    = mode;
    rsp_percent[lane] = percent;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // called at a drive point, so the first edge that samples the reset low is the next one
  task automatic core_reset(int cycles = 16, int valid_edges = 0);
    valid_into_reset = valid_edges;
    rst_n = 1'b0;
    repeat (cycles) @(drive_point);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles = 16, bit hold_valid = 0);
    axi_rst_n = 1'b0;
    if (!hold_valid) begin
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
    end
    @(drive_point);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    repeat (cycles - 1) @(drive_point);
    axi_rst_n = 1'b1;
  endtask

  task automatic both_reset(int cycles = 16);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    awvalid   = 1'b0;
    wvalid    = 1'b0;
    arvalid   = 1'b0;
    repeat (cycles) @(drive_point);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  bit            axi_busy = 0;

  typedef struct {
    logic [1:0]  response;
    logic [31:0] data;
    bit          abandoned;
    int          take_edge;
    int          response_edge;
    logic [31:0] shard_snapshot [4][9];
    logic [31:0] accepted_snapshot [2];
    logic [31:0] results_snapshot [2];
  } access_t;

  int            axi_launch_edge = 0;
  int            axi_launches    = 0;

  task automatic wait_axi_launch();
    do
      @(drive_point);
    while (!axi_edge_now || !axi_rst_n);
    axi_launch_edge = edge_count;
    axi_launches++;
  endtask

  function automatic void snapshot(ref access_t access);
    access.shard_snapshot    = shard_count;
    access.accepted_snapshot = accepted_before_edge;
    access.results_snapshot  = results_before_edge;
  endfunction

  // order 0 sends address and data together, 1 the address first, 2 the data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, input int ready_delay,
                           output access_t access);
    bit address_done;
    bit data_done;
    int waited;
    int late;

    while (axi_busy)
      @(drive_point);
    axi_busy = 1;
    access.abandoned = 0;
    access.response  = 'x;
    access.take_edge = -1;
    wait_axi_launch();

    address_done = 0;
    data_done    = 0;
    late         = 2;
    awaddr       = address;
    awprot       = 3'($urandom());
    wdata        = data;
    wstrb        = strobe;
    awvalid      = order != 2;
    wvalid       = order != 1;
    bready       = ready_delay == 0;
    waited       = 0;

    forever begin
      @(drive_point);
      if (!axi_rst_n) begin
        access.abandoned = 1;
        break;
      end
      if (!axi_edge_now)
        continue;
      waited++;
      if (aw_fire_now) begin
        address_done = 1;
        awvalid      = 1'b0;
        awaddr       = 12'($urandom());
      end
      if (w_fire_now) begin
        data_done = 1;
        wvalid    = 1'b0;
        wdata     = $urandom();
      end
      if (address_done && data_done && access.take_edge < 0) begin
        access.take_edge = edge_count;
        snapshot(access);
      end
      if (late > 0)
        late--;
      if (late == 0 && !address_done && !awvalid)
        awvalid = 1'b1;
      if (late == 0 && !data_done && !wvalid)
        wvalid = 1'b1;
      if (b_fire_now) begin
        access.response      = sampled_bresp;
        access.response_edge = edge_count;
        bready               = 1'b1;
        break;
      end
      if (address_done && data_done && !bready) begin
        ready_delay--;
        bready = ready_delay <= 0;
      end
      if (waited > 60) begin
        fail($sformatf("AXI write to %03h got no response", address));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        access.abandoned = 1;
        break;
      end
    end
    axi_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int ready_delay,
                          output access_t access);
    bit address_done;
    int waited;

    while (axi_busy)
      @(drive_point);
    axi_busy = 1;
    access.abandoned = 0;
    access.response  = 'x;
    access.data      = 'x;
    access.take_edge = -1;
    wait_axi_launch();

    address_done = 0;
    araddr       = address;
    arprot       = 3'($urandom());
    arvalid      = 1'b1;
    rready       = ready_delay == 0;
    waited       = 0;

    forever begin
      @(drive_point);
      if (!axi_rst_n) begin
        access.abandoned = 1;
        break;
      end
      if (!axi_edge_now)
        continue;
      waited++;
      if (ar_fire_now) begin
        address_done     = 1;
        arvalid          = 1'b0;
        araddr           = 12'($urandom());
        access.take_edge = edge_count;
        snapshot(access);
      end
      if (r_fire_now) begin
        access.response      = sampled_rresp;
        access.data          = sampled_rdata;
        access.response_edge = edge_count;
        rready               = 1'b1;
        break;
      end
      if (address_done && !rready) begin
        ready_delay--;
        rready = ready_delay <= 0;
      end
      if (waited > 60) begin
        fail($sformatf("AXI read of %03h got no response", address));
        arvalid = 1'b0;
        access.abandoned = 1;
        break;
      end
    end
    axi_busy = 0;
  endtask

  // ==========================================================================
  // Register expectations
  // ==========================================================================

  localparam int REG_UNMAPPED = 0;
  localparam int REG_SLAVE    = 1;
  localparam int REG_CORE     = 2;
  localparam int REG_SHARD    = 3;

  function automatic int register_kind(logic [11:0] address, output int shard, output int word);
    logic [11:0] aligned;
    aligned = address & 12'hFFC;
    shard   = 0;
    word    = 0;
    if (aligned == ADDR_ID || aligned == ADDR_STATUS)
      return REG_SLAVE;
    if (aligned == ADDR_LANE_CONTROL || aligned == ADDR_NET_ACCEPTED || aligned == ADDR_NET_RESULTS ||
        aligned == ADDR_HOST_ACCEPTED || aligned == ADDR_HOST_RESULTS)
      return REG_CORE;
    if (aligned >= 12'h100 && aligned < 12'h200) begin
      shard = (aligned - 12'h100) / 12'h40;
      word  = ((aligned - 12'h100) % 12'h40) / 4;
      if (word <= WORD_HOLDS)
        return REG_SHARD;
    end
    return REG_UNMAPPED;
  endfunction

  // Check an OKAY read of a core register against the reference state. A
  // read that meets a core reset may return the value from before it.
  function automatic void check_core_value(logic [11:0] address, access_t access, bit reset_between);
    int          shard;
    int          word;
    int          kind;
    int          lane;
    bit          taken_before;
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] aligned;
    deferred_t   entry;

    kind         = register_kind(address, shard, word);
    aligned      = address & 12'hFFC;
    taken_before = access.take_edge < core_reset_edge;

    if (kind == REG_CORE) begin
      if (aligned == ADDR_LANE_CONTROL) begin
        high = {30'd0, reset_between ? reset_lane_control : lane_control};
        if (access.data !== high)
          fail($sformatf("LANE_CONTROL read %h, expected %h", access.data, high));
        return;
      end
      lane = (aligned == ADDR_HOST_ACCEPTED || aligned == ADDR_HOST_RESULTS) ? HOST : NET;
      if (aligned == ADDR_NET_ACCEPTED || aligned == ADDR_HOST_ACCEPTED) begin
        low  = access.accepted_snapshot[lane];
        high = lane_accepted[lane];
        if (reset_between) begin
          high = reset_lane_accepted[lane];
          low  = taken_before ? low : high;
        end
      end
      else begin
        low  = access.results_snapshot[lane];
        high = lane_results[lane];
        if (reset_between) begin
          high = reset_lane_results[lane];
          low  = taken_before ? low : high;
        end
      end
      if (access.data < low || access.data > high)
        fail($sformatf("lane counter %03h read %0d, expected %0d to %0d", aligned, access.data, low, high));
      return;
    end

    if (word == WORD_CONTROL) begin
      high = {31'd0, reset_between ? reset_freeze[shard] : freeze[shard]};
      if (access.data !== high)
        fail($sformatf("SHARD_CONTROL of shard %0d read %h, expected %h", shard, access.data, high));
      return;
    end

    if (word == WORD_HOLDS) begin
      if (reset_between)
        return;
      if (!shard_touched[shard] && access.data != 0)
        fail($sformatf("HOLDS of shard %0d read %0d with no request since its clear", shard, access.data));
      if (access.data < holds_floor[shard])
        fail($sformatf("HOLDS of shard %0d fell from %0d to %0d", shard, holds_floor[shard], access.data));
      if (access.data > access.response_edge - shard_epoch_edge[shard])
        fail($sformatf("HOLDS of shard %0d read %0d, more than the cycles since its clear",
                       shard, access.data));
      holds_floor[shard] = access.data;
      return;
    end

    low = access.shard_snapshot[shard][word];
    if (reset_between) begin
      low = taken_before ? low : reset_shard_count[shard][word];
      if (access.data < low)
        fail($sformatf("counter %03h read %0d across a reset, below %0d", aligned, access.data, low));
      return;
    end
    if (access.data < low)
      fail($sformatf("counter %03h read %0d, below %0d counted before the access",
                     aligned, access.data, low));
    entry.address           = aligned;
    entry.shard             = shard;
    entry.word              = word;
    entry.value             = access.data;
    entry.count_at_response = shard_count[shard][word];
    for (int l = 0; l < 2; l++) begin
      entry.accepted_at[l] = records[l].size();
      entry.observed_at[l] = observed[l];
    end
    deferred.push_back(entry);
  endfunction

  task automatic serve_read(logic [11:0] address, int ready_delay, output access_t access);
    int  shard;
    int  word;
    int  kind;
    bit  all_busy;
    bit  all_ready;
    bit  reset_between;

    axi_read(address, ready_delay, access);
    if (access.abandoned)
      return;
    kind = register_kind(address, shard, word);
    core_states_between(access.take_edge, access.response_edge, all_busy, all_ready);
    reset_between = core_reset_edge > access.take_edge - 4 && core_reset_edge <= access.response_edge;

    case (kind)
      REG_UNMAPPED: begin
        if (access.response !== DECERR || access.data !== 0)
          fail($sformatf("read of unmapped %03h gave %b %h, expected DECERR and zero",
                         address, access.response, access.data));
      end

      REG_SLAVE: begin
        if (access.response !== OKAY)
          fail($sformatf("read of %03h gave response %b, expected OKAY", address, access.response));
        else if ((address & 12'hFFC) == ADDR_ID) begin
          if (access.data !== ID_VALUE)
            fail($sformatf("ID read %h", access.data));
        end
        else if (access.data[31:1] !== 0 || (all_busy && access.data[0]) || (all_ready && !access.data[0]))
          fail($sformatf("STATUS read %h with the core %s", access.data,
                         all_busy ? "in reset or sweep" : all_ready ? "ready" : "changing"));
      end

      default: begin
        if (access.response === SLVERR) begin
          if (all_ready)
            fail($sformatf("read of %03h gave SLVERR with the core ready", address));
          if (access.data !== 0)
            fail($sformatf("SLVERR read of %03h returned data %h", address, access.data));
        end
        else if (access.response === OKAY) begin
          if (all_busy)
            fail($sformatf("read of %03h gave OKAY during core reset or sweep", address));
          else
            check_core_value(address, access, reset_between);
        end
        else
          fail($sformatf("read of %03h gave response %b", address, access.response));
      end
    endcase
  endtask

  task automatic serve_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             int order, int ready_delay, output access_t access);
    int  shard;
    int  word;
    int  kind;
    bit  all_busy;
    bit  all_ready;
    bit  reset_between;

    // the new setting may act from the moment the write is taken
    lane_control_changing = (address & 12'hFFC) == ADDR_LANE_CONTROL;
    axi_write(address, data, strobe, order, ready_delay, access);
    lane_control_changing = 0;
    if (access.abandoned)
      return;
    kind = register_kind(address, shard, word);
    core_states_between(access.take_edge, access.response_edge, all_busy, all_ready);
    reset_between = core_reset_edge > access.take_edge - 4 && core_reset_edge <= access.response_edge;

    case (kind)
      REG_UNMAPPED:
        if (access.response !== DECERR)
          fail($sformatf("write to unmapped %03h gave %b, expected DECERR", address, access.response));

      REG_SLAVE:
        if (access.response !== OKAY)
          fail($sformatf("write to %03h gave %b, expected OKAY", address, access.response));

      default: begin
        if (access.response === SLVERR) begin
          if (all_ready)
            fail($sformatf("write to %03h gave SLVERR with the core ready", address));
        end
        else if (access.response === OKAY) begin
          if (all_busy)
            fail($sformatf("write to %03h gave OKAY during core reset or sweep", address));
          else if (!reset_between && strobe[0])
            apply_write(address, data, access.response_edge);
        end
        else
          fail($sformatf("write to %03h gave response %b", address, access.response));
      end
    endcase
  endtask

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, int response_edge);
    int shard;
    int word;
    int kind;
    kind = register_kind(address, shard, word);
    if (kind == REG_CORE && (address & 12'hFFC) == ADDR_LANE_CONTROL) begin
      lane_control      = data[1:0];
      lane_control_edge = response_edge;
    end
    if (kind == REG_SHARD && word == WORD_CONTROL) begin
      freeze[shard] = data[0];
      if (data[1]) begin
        for (int w = 0; w < 9; w++)
          shard_count[shard][w] = 0;
        shard_touched[shard]    = 0;
        shard_epoch_edge[shard] = response_edge;
        holds_floor[shard]      = 0;
      end
    end
  endfunction


  // --------------------------------------------------------------------------
  // Access server
  // --------------------------------------------------------------------------

  // Every access runs in this one process, so the master's code is built
  // once instead of once for each place that makes an access.
  typedef struct {
    bit          write;
    bit          checked;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    int          ready_delay;
  } command_t;

  command_t      command;
  bit            command_valid = 0;
  bit            command_done  = 0;
  access_t       command_access;

  initial begin
    access_t access;
    forever begin
      @(drive_point);
      if (!command_valid)
        continue;
      if (command.write && command.checked)
        serve_write(command.address, command.data, command.strobe, command.order,
                    command.ready_delay, access);
      else if (command.write)
        axi_write(command.address, command.data, command.strobe, command.order,
                  command.ready_delay, access);
      else if (command.checked)
        serve_read(command.address, command.ready_delay, access);
      else
        axi_read(command.address, command.ready_delay, access);
      command_access = access;
      command_valid  = 0;
      command_done   = 1;
    end
  end

  task automatic submit(command_t request, output access_t access);
    while (command_valid)
      @(drive_point);
    command       = request;
    command_done  = 0;
    command_valid = 1;
    while (!command_done)
      @(drive_point);
    access = command_access;
  endtask

  task automatic read_check(logic [11:0] address, int ready_delay = 0, output access_t access);
    command_t request;
    request = '{write: 0, checked: 1, address: address, data: 0, strobe: 0, order: 0,
                ready_delay: ready_delay};
    submit(request, access);
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                             int order = 0, int ready_delay = 0, output access_t access);
    command_t request;
    request = '{write: 1, checked: 1, address: address, data: data, strobe: strobe, order: order,
                ready_delay: ready_delay};
    submit(request, access);
  endtask

  task automatic raw_access(bit write, logic [11:0] address, logic [31:0] data, int order,
                            output access_t access);
    command_t request;
    request = '{write: write, checked: 0, address: address, data: data, strobe: 4'hF, order: order,
                ready_delay: 0};
    submit(request, access);
  endtask

  // short forms
  task automatic read_reg(logic [11:0] address);
    access_t access;
    read_check(address, 0, access);
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    access_t access;
    write_check(address, data, strobe, 0, 0, access);
  endtask

  task automatic read_expect(logic [11:0] address, logic [1:0] response, logic [31:0] data);
    access_t access;
    read_check(address, 0, access);
    if (!access.abandoned && (access.response !== response || access.data !== data))
      fail($sformatf("read of %03h gave %b %h, expected %b %h", address, access.response,
                     access.data, response, data));
  endtask

  task automatic read_all_counters();
    read_reg(ADDR_LANE_CONTROL);
    read_reg(ADDR_NET_ACCEPTED);
    read_reg(ADDR_NET_RESULTS);
    read_reg(ADDR_HOST_ACCEPTED);
    read_reg(ADDR_HOST_RESULTS);
    for (int shard = 0; shard < 4; shard++)
      for (int word = 0; word <= WORD_HOLDS; word++)
        read_reg(shard_address(shard, word));
  endtask

  // ==========================================================================
  // Start and end
  // ==========================================================================

  task automatic power_up(int cycles = 16);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (cycles) @(drive_point);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_lanes_ready();
  endtask

  task automatic end_test();
    stop_traffic();
    set_rsp(NET, RSP_ALWAYS);
    set_rsp(HOST, RSP_ALWAYS);
    wait_drain();
    read_all_counters();
    evaluate_deferred(1);
    $display("results checked %0d: updated %0d miss %0d inserted %0d exists %0d", results_checked,
             status_seen[0], status_seen[1], status_seen[2], status_seen[3]);
    $display("  conflict %0d deleted %0d queried %0d", status_seen[4], status_seen[5], status_seen[6]);
    $display("largest uncontended latency %0d, most orders held for one line %0d", latency_max,
             hypothesis_max);
    $display("most results awaiting transfer %0d/%0d, cycles %0d", outstanding_max[0],
             outstanding_max[1], edge_count);
    finish_test();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [11:0] random_counter_address();
    int pick;
    pick = $urandom_range(39);
    if (pick < 4)
      return ADDR_NET_ACCEPTED + 12'(4 * pick);
    return shard_address((pick - 4) / 9, 1 + (pick - 4) % 8);
  endfunction

  task automatic measure_window(int cycles, output realtime start_time, output realtime end_time);
    window_accepted[0] = 0;
    window_accepted[1] = 0;
    window_edges       = 0;
    start_time         = $realtime;
    window_on          = 1;
    wait_cycles(cycles);
    window_on          = 0;
    end_time           = $realtime;
  endtask

  task automatic measure_phase(int cycles);
    window_on = 1;
    wait_cycles(cycles);
    window_on = 0;
  endtask

  task automatic reads_in_traffic(int count);
    for (int i = 0; i < count; i++) begin
      wait_cycles($urandom_range(40, 160));
      read_reg(random_counter_address());
    end
  endtask

  task automatic expect_holds_zero();
    for (int shard = 0; shard < 4; shard++)
      read_expect(shard_address(shard, WORD_HOLDS), OKAY, 0);
  endtask

  // --------------------------------------------------------------------------
  // Sustained uniform traffic
  // --------------------------------------------------------------------------

  task automatic test_workload();
    realtime start_time;
    realtime end_time;
    int      lowest;
    bit      reads_done;

    cycle_limit = 9000;
    power_up();
    fill_pool(1024, 12'h000, 12'h000);
    start_traffic();
    wait_cycles(300);

    reads_done = 0;
    fork
      begin
        reads_in_traffic(20);
        reads_done = 1;
      end
    join_none
    measure_window(4000, start_time, end_time);
    while (!reads_done)
      @(drive_point);

    lowest = window_accepted[0] < window_accepted[1] ? window_accepted[0] : window_accepted[1];
    $display("accepted in %0d cycles: network %0d, host %0d", window_edges, window_accepted[0],
             window_accepted[1]);
    $display("FIGURE lane_throughput_pct %0d", lowest * 100 / window_edges);
    if (lowest * 100 / window_edges < 98)
      fail($sformatf("lane throughput %0d%% with flows spread over the shards, below 98%%",
                     lowest * 100 / window_edges));
    $display("FIGURE workload_start_ns %0d", $rtoi(start_time));
    $display("FIGURE workload_end_ns %0d", $rtoi(end_time));
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Both lanes on one shard
  // --------------------------------------------------------------------------

  task automatic test_one_shard();
    int percent;
    int earlier;
    int lane_earlier [2];
    int lane_share;

    cycle_limit = 8000;
    power_up();
    window_accepted[0] = 0;
    window_accepted[1] = 0;
    window_edges       = 0;

    // each shard in turn, each held to the target on its own
    for (int shard = 0; shard < 4; shard++) begin
      fill_pool(256, 12'h003, 12'(shard));
      start_traffic();
      wait_cycles(100);
      earlier         = window_accepted[0] + window_accepted[1];
      lane_earlier[0] = window_accepted[0];
      lane_earlier[1] = window_accepted[1];
      measure_phase(700);
      percent = (window_accepted[0] + window_accepted[1] - earlier) * 100 / 700;
      $display("shard %0d: %0d%% of cycles with a request accepted", shard, percent);
      if (percent < 98)
        fail($sformatf("shard %0d took %0d%% with both lanes on it, below 98%%", shard, percent));

      // the arbiter alternates, so each lane gets half of the shard
      for (int lane = 0; lane < 2; lane++) begin
        lane_share = (window_accepted[lane] - lane_earlier[lane]) * 100
                   / (window_accepted[0] + window_accepted[1] - earlier);
        if (lane_share < 45)
          fail($sformatf("shard %0d gave lane %0d %0d%% of its requests with both lanes on it, below 45%%",
                         shard, lane, lane_share));
      end
    end

    percent = (window_accepted[0] + window_accepted[1]) * 100 / window_edges;
    $display("accepted in %0d cycles on one shard at a time: network %0d, host %0d", window_edges,
             window_accepted[0], window_accepted[1]);
    $display("FIGURE shard_throughput_pct %0d", percent);
    if (percent < 98)
      fail($sformatf("one-shard throughput %0d%%, below 98%%", percent));
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Uncontended latency
  // --------------------------------------------------------------------------

  task automatic test_latency();
    logic [175:0] flows [16];
    logic [175:0] request;
    logic [1:0]   opcodes [6] = '{OP_INSERT, OP_UPDATE, OP_UPDATE, OP_QUERY, OP_DELETE, OP_UPDATE};
    logic [7:0]   flags   [6] = '{8'h00, FLAG_SYN, FLAG_SYN | FLAG_ACK, 8'h00, 8'h00, FLAG_ACK};

    cycle_limit = 9000;
    power_up();
    for (int i = 0; i < 16; i++)
      flows[i] = random_flow(12'h00F, 12'(i));

    for (int round = 0; round < 6; round++)
      for (int i = 0; i < 16; i++) begin
        wait_drain();
        if ((round * 16 + i) % 12 == 5)
          wait_cycles(150);
        else
          wait_cycles($urandom_range(0, 10));
        request = flows[i];
        if (round == 2)
          request = swap_endpoints(request);
        request = with_fields(request, opcodes[round], flags[round], 16'($urandom_range(40, 1500)),
                              next_stamp());
        push_request((i + round) % 2, request);
      end
    wait_drain();

    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max == 0)
      fail("no uncontended request was measured");
    expect_holds_zero();
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Idle stretch after the sweep
  // --------------------------------------------------------------------------

  task automatic test_idle();
    realtime start_time;
    realtime end_time;

    cycle_limit = 6000;
    power_up();
    wait_cycles(8);

    start_time  = $realtime;
    expect_idle = 1;
    wait_cycles(3000);
    expect_idle = 0;
    end_time    = $realtime;
    $display("FIGURE idle_start_ns %0d", $rtoi(start_time));
    $display("FIGURE idle_end_ns %0d", $rtoi(end_time));

    read_all_counters();
    fill_pool(16, 12'h000, 12'h000);
    for (int i = 0; i < 16; i++) begin
      push_request(i % 2, with_fields(pool[i], OP_INSERT, 8'h00, 16'(i), next_stamp()));
      wait_drain();
      wait_cycles($urandom_range(0, 40));
    end
    start_traffic(50);
    wait_cycles(100);
    stop_traffic();
    wait_drain();
    read_all_counters();
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // One bank of one shard
  // --------------------------------------------------------------------------

  // Letters A to C name the three written lines of a set and Q a query of
  // the same bank. Every request reads the bank, so no entry drains inside
  // the pattern, and repeats five apart read the buffered copy.
  localparam string MERGE_PATTERN = "AQQQQAQQQQBQQCQQABCQQABCQQCABQQBCAQQABABCACBQQQQ";

  // Flows on one bank of one shard, each on its own row. Lines that a
  // request has reached since the last core reset are skipped, so an insert
  // never meets an older flow and every later update hits.
  function automatic void bank_flows(int shard, int bank, int count, ref logic [175:0] flows [$]);
    logic [175:0] flow;
    logic [7:0]   row;
    bit           taken [256];

    flows.delete();
    while (flows.size() < count) begin
      flow = random_flow(12'h00F, 12'({2'(bank), 2'(shard)}));
      row  = request_line(flow)[11:4];
      if (tracks[request_line(flow)] == null && !taken[row]) begin
        taken[row] = 1;
        flows.push_back(flow);
      end
    end
  endfunction

  task automatic merge_sequence(int lane, logic [175:0] flows [$], int first);
    logic [175:0] flow;
    byte          letter;

    for (int i = 0; i < MERGE_PATTERN.len(); i++) begin
      letter = MERGE_PATTERN.getc(i);
      if (letter == "Q")
        push_request(lane, with_fields(flows[6 + i % 2], OP_QUERY, 8'h00, 16'd0, next_stamp()));
      else begin
        flow = flows[first + letter - "A"];
        push_request(lane, with_fields(flow, OP_UPDATE, FLAG_ACK, 16'($urandom_range(40, 1500)),
                                       next_stamp()));
      end
    end
  endtask

  // Each bank group holds three entries (write-back buffer depth 12). A set
  // of three written lines therefore never finds its group full, whatever
  // the order of merges, and a second set after the first has drained finds
  // every entry free again. Each set is read back once its entries have
  // drained, so a drain that writes the wrong entry shows as a wrong line.
  task automatic buffer_merges();
    access_t      access;
    logic [175:0] flows [$];
    logic [175:0] elsewhere;
    logic [31:0]  holds;
    int           lane;

    for (int shard = 0; shard < 4; shard++)
      for (int bank = 0; bank < 4; bank++) begin
        lane = (shard + bank) % 2;
        bank_flows(shard, bank, 8, flows);
        elsewhere = random_flow(12'h00F, 12'({2'(bank + 1), 2'(shard)}));
        for (int i = 0; i < 6; i++)
          push_request(lane, with_fields(flows[i], OP_INSERT, 8'h00, 16'(i), next_stamp()));
        wait_drain();
        wait_cycles(8);
        read_check(shard_address(shard, WORD_HOLDS), 0, access);
        holds = access.data;

        for (int set = 0; set < 3; set++) begin
          if (set < 2)
            merge_sequence(lane, flows, 3 * set);
          else
            bank_pattern(lane, SLOT_REUSE_PATTERN, flows, elsewhere);
          wait_drain();
          wait_cycles(8);
          read_back(1 - lane, flows);
          read_check(shard_address(shard, WORD_HOLDS), 0, access);
          if (access.data != holds)
            fail($sformatf("HOLDS of shard %0d rose from %0d to %0d on %0d lines of bank %0d",
                           shard, holds, access.data, set < 2 ? 3 : 4, bank));
          holds = access.data;
        end
      end
  endtask

  // --------------------------------------------------------------------------
  // Directed bank patterns
  // --------------------------------------------------------------------------

  // Letters A to G update flows[0] to flows[6], all on one bank, Q queries
  // flows[7] on that bank, Y queries a line on another bank of the same
  // shard, and a dot leaves one cycle empty. The requests enter the shard
  // one per cycle, so the write-back of position k meets the read of
  // position k + 4.
  //
  // In the slot reuse pattern A, B and C fill the group, the Y cycle drains
  // A, and D then meets a read with one entry free, which it must take
  // without a hold.
  localparam string SLOT_REUSE_PATTERN = "ABCQQQQYDQQQQQ";

  task automatic bank_pattern(int lane, string pattern, logic [175:0] flows [$],
                              logic [175:0] elsewhere);
    logic [175:0] request;
    byte          letter;
    int           gap;

    gap = 0;
    for (int i = 0; i < pattern.len(); i++) begin
      letter = pattern.getc(i);
      if (letter == ".") begin
        gap++;
        continue;
      end
      if (letter == "Q")
        request = with_fields(flows[7], OP_QUERY, 8'h00, 16'd0, next_stamp());
      else if (letter == "Y")
        request = with_fields(elsewhere, OP_QUERY, 8'h00, 16'd0, next_stamp());
      else
        request = with_fields(flows[letter - "A"], OP_UPDATE, FLAG_ACK,
                              16'($urandom_range(40, 1500)), next_stamp());
      push_request(lane, request, gap);
      gap = 0;
    end
  endtask

  // queries of lines whose buffer entries have drained
  task automatic read_back(int lane, logic [175:0] flows [$]);
    foreach (flows[i])
      push_request(lane, with_fields(flows[i], OP_QUERY, 8'h00, 16'd0, next_stamp()));
    wait_drain();
  endtask

  int case_start = 0;

  function automatic void case_open();
    case_start = results_checked;
  endfunction

  function automatic void case_close(string name);
    $display("case %s: %0d results checked", name, results_checked - case_start);
    if (results_checked == case_start)
      fail($sformatf("case %s checked no result", name));
  endfunction

  // One pattern on one bank of each shard, each time on fresh lines, with
  // the lines read back after the buffer has drained. HOLDS must stay as it
  // was when least_holds is 0, and rise by at least least_holds otherwise.
  task automatic pattern_case(string name, string pattern, int offset, int least_holds);
    access_t      access;
    logic [175:0] flows [$];
    logic [175:0] elsewhere;
    logic [31:0]  holds;
    int           shard;
    int           lane;

    case_open();
    for (int bank = 0; bank < 4; bank++) begin
      shard = (bank + offset) % 4;
      lane  = (bank + offset) % 2;
      bank_flows(shard, bank, 8, flows);
      elsewhere = random_flow(12'h00F, 12'({2'(bank + 2), 2'(shard)}));
      foreach (flows[i])
        push_request(lane, with_fields(flows[i], OP_INSERT, 8'h00, 16'(i), next_stamp()));
      wait_drain();
      wait_cycles(8);
      read_check(shard_address(shard, WORD_HOLDS), 0, access);
      holds = access.data;

      bank_pattern(lane, pattern, flows, elsewhere);
      wait_drain();
      wait_cycles(8);
      read_back(1 - lane, flows);

      read_check(shard_address(shard, WORD_HOLDS), 0, access);
      if (least_holds == 0 && access.data != holds)
        fail($sformatf("case %s: HOLDS of shard %0d rose from %0d to %0d with no group full",
                       name, shard, holds, access.data));
      if (least_holds > 0 && access.data < holds + least_holds)
        fail($sformatf("case %s: HOLDS of shard %0d rose from %0d to %0d, expected at least %0d more",
                       name, shard, holds, access.data, least_holds));
    end
    case_close(name);
  endtask

  // --------------------------------------------------------------------------
  // Shard driven directly
  // --------------------------------------------------------------------------

  function automatic void direct_case_close(string name, int first);
    $display("case %s: %0d direct shard results checked", name, direct_results - first);
    if (direct_results == first)
      fail($sformatf("case %s checked no result", name));
  endfunction

  task automatic direct_expect_quiet(string name, int limit);
    int waited;
    direct_wait_quiet(limit, waited);
    if (waited > limit)
      fail($sformatf("case %s: direct shard busy still high %0d cycles after its last result", name, limit));
    else
      $display("case %s: direct shard busy low %0d cycles after its last result", name, waited);
  endtask

  // Lines on one bank, each on its own row, none of them written yet
  function automatic void direct_bank_flows(int bank, int count, ref logic [175:0] flows [$]);
    logic [175:0] flow;
    logic [11:0]  line;
    bit           taken [256];

    flows.delete();
    while (flows.size() < count) begin
      flow = random_flow(12'h00C, 12'(bank * 4));
      line = request_line(flow);
      if (!taken[line[11:4]] && !direct_lines[line[11:2]].valid) begin
        taken[line[11:4]] = 1;
        flows.push_back(flow);
      end
    end
  endfunction

  // One request at a time to an idle shard, each opcode once. busy must be
  // high through the cycle of each result, as the edge checks require.
  task automatic direct_busy_case();
    logic [175:0] flow;
    logic [1:0]   opcodes [5] = '{OP_QUERY, OP_INSERT, OP_UPDATE, OP_QUERY, OP_DELETE};
    int           first;

    first = direct_results;
    flow  = random_flow(12'h000, 12'h000);
    foreach (opcodes[i]) begin
      direct_expect_quiet("shard_busy_through_result", 20);
      push_direct(with_fields(flow, opcodes[i], FLAG_SYN, 16'($urandom_range(40, 1500)), next_stamp()));
      direct_wait_results();
    end
    direct_case_close("shard_busy_through_result", first);
  endtask

  // Twelve rows of one bank at full rate: every write meets a read of its
  // bank, the group fills, and S1 then holds in runs of four cycles. A
  // request sent in the cycle after req_ready falls lands in the skid's
  // second entry while S1 holds, and req_valid is low with a random word on
  // req_data in the held cycles after it.
  task automatic direct_skid_case(int bank);
    logic [175:0] flows [$];
    logic [31:0]  count;
    int           first;
    int           late;

    first = direct_results;
    late  = direct_late;
    direct_bank_flows(bank, 12, flows);
    foreach (flows[i])
      push_direct(with_fields(flows[i], OP_INSERT, 8'h00, 16'(i), next_stamp()));
    foreach (flows[i])
      push_direct(with_fields(swap_endpoints(flows[i]), OP_UPDATE, FLAG_ACK, 16'($urandom_range(40, 1500)),
                              next_stamp()));
    foreach (flows[i])
      push_direct(with_fields(flows[i], OP_QUERY, 8'h00, 16'd0, next_stamp()));
    direct_wait_results();
    $display("case shard_skid_second_entry: %0d requests sent in a cycle with req_ready low",
             direct_late - late);
    if (direct_late == late)
      fail("case shard_skid_second_entry: no request met a full skid entry");

    direct_read(WORD_HOLDS, count);
    if (count == 0)
      fail("case shard_skid_second_entry: HOLDS of the direct shard is zero");
    direct_read(WORD_REQUESTS, count);
    if (count != direct_sent)
      fail($sformatf("case shard_skid_second_entry: REQUESTS of the direct shard read %0d, %0d were sent",
                     count, direct_sent));
    direct_case_close("shard_skid_second_entry", first);
  endtask

  // An insert and eleven updates of one line back to back, with req_data
  // then holding the last word as the top's launch register does. The
  // line's buffer entry must drain once the bank is idle, so busy falls.
  task automatic direct_drain_case();
    logic [175:0] flows [$];
    int           first;

    first = direct_results;
    direct_bank_flows($urandom_range(3), 1, flows);
    direct_hold_data = 1;
    push_direct(with_fields(flows[0], OP_INSERT, 8'h00, 16'd3, next_stamp()));
    for (int i = 0; i < 11; i++)
      push_direct(with_fields(i % 3 ? flows[0] : swap_endpoints(flows[0]), OP_UPDATE, FLAG_ACK,
                              16'(100 + i), next_stamp()));
    direct_wait_results();
    direct_expect_quiet("shard_idle_drain", 40);
    direct_hold_data = 0;
    push_direct(with_fields(flows[0], OP_QUERY, 8'h00, 16'd0, next_stamp()));
    direct_wait_results();
    direct_case_close("shard_idle_drain", first);
  endtask

  task automatic direct_shard_cases();
    direct_power_up();
    direct_busy_case();
    direct_skid_case($urandom_range(3));
    direct_drain_case();
    direct_expect_quiet("shard_cases_end", 40);
    direct_judging  = 0;
    direct_clock_on = 1'b0;
  endtask

  task automatic test_one_bank();
    access_t     access;
    logic [11:0] place;

    cycle_limit = 30000;
    power_up();
    window_accepted[0] = 0;
    window_accepted[1] = 0;
    window_edges       = 0;

    // one bank of each shard in turn
    for (int shard = 0; shard < 4; shard++) begin
      place = 12'({2'(shard + 1), 2'(shard)});
      fill_pool(32, 12'h00F, place);
      start_traffic();
      measure_phase(500);
    end
    $display("one bank: %0d requests in %0d cycles", window_accepted[0] + window_accepted[1],
             window_edges);

    // one request in two cycles comes only from requests held in S1
    stop_traffic();
    wait_drain();
    for (int shard = 0; shard < 4; shard++) begin
      read_check(shard_address(shard, WORD_HOLDS), 0, access);
      $display("one bank: shard %0d HOLDS %0d", shard, access.data);
      if (access.data == 0)
        fail($sformatf("HOLDS of shard %0d is zero after one-bank traffic", shard));
    end

    buffer_merges();

    // groups filled, then a write of a fourth line meets a read
    pattern_case("mc_group_full_hold", "ABCDQQQQQQ", 0, 1);
    pattern_case("mc_hold_four_cycles", "ABCDEFGQQQQQ", 1, 4);

    // Lines buffered behind reads, then an update of one of them reaches S5
    // while the bank is idle: that entry takes the merge and stays, and the
    // next valid entry drains with its own line, which the read-back after
    // each case checks. In the first pattern the merge is into the first
    // slot and the second drains; in the second the first slot has drained
    // in an idle cycle, the merge is into the second and the third drains.
    // In the third the first two slots have drained and the merge is into
    // the last, which must stay. Each runs with every offset, so that every
    // bank of every shard meets it.
    for (int offset = 0; offset < 4; offset++) begin
      pattern_case($sformatf("merge_beside_drain_%0d", offset), "ABQQQQAQQQYYYY", offset, 0);
      pattern_case($sformatf("merge_beside_drain_third_%0d", offset), "ABCQQQQYBQQQYYYY", offset, 0);
      pattern_case($sformatf("merge_into_last_slot_%0d", offset), "ABCQQQQYYCQQQYYYY", offset, 0);
    end

    direct_shard_cases();
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Both lanes on the same flows
  // --------------------------------------------------------------------------

  task automatic test_same_flows();
    logic [175:0] flows [$];
    logic [175:0] first;

    cycle_limit = 9000;
    power_up();
    fill_pool(4, 12'h000, 12'h000);
    flows = pool;

    // inserts from both lanes
    foreach (flows[i]) begin
      push_request(NET, with_fields(flows[i], OP_INSERT, 8'h00, 16'(i), next_stamp()));
      push_request(HOST, with_fields(flows[i], OP_INSERT, 8'h00, 16'(i + 16), next_stamp()));
    end
    wait_drain();

    // one direction only, so packet counts give the order
    weight          = '{100, 0, 0, 0};
    reverse_percent = 0;
    fixed_flags     = FLAG_ACK;
    start_traffic();
    wait_cycles(1200);

    // every opcode and both directions; queries keep the number of possible
    // orders small, since their last_seen shows which update came last
    weight          = '{55, 10, 3, 32};
    reverse_percent = 50;
    fixed_flags     = -1;
    start_traffic(70);
    wait_cycles(1200);

    // one flow
    stop_traffic();
    wait_drain();
    first = flows[0];
    pool.delete();
    pool.push_back(first);
    push_request(NET, with_fields(first, OP_INSERT, 8'h00, 16'h0, next_stamp()));
    wait_drain();
    weight          = '{100, 0, 0, 0};
    reverse_percent = 0;
    fixed_flags     = FLAG_ACK | FLAG_PSH;
    start_traffic();
    wait_cycles(500);
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Same-line bursts at every spacing
  // --------------------------------------------------------------------------

  function automatic void line_sequence(logic [175:0] owner, logic [175:0] intruder,
                                        ref logic [175:0] steps [$]);
    logic [175:0] reply;
    reply = swap_endpoints(owner);
    steps.delete();
    steps.push_back(with_fields(owner, OP_INSERT, 8'h00, 16'($urandom()), next_stamp()));
    steps.push_back(with_fields(owner, OP_UPDATE, FLAG_SYN, 16'd60, next_stamp()));
    steps.push_back(with_fields(reply, OP_UPDATE, FLAG_SYN | FLAG_ACK, 16'd60, next_stamp()));
    steps.push_back(with_fields(owner, OP_UPDATE, FLAG_ACK, 16'd52, next_stamp()));
    steps.push_back(with_fields(owner, OP_UPDATE, FLAG_ACK | FLAG_PSH, 16'd1500, next_stamp()));
    steps.push_back(with_fields(owner, OP_UPDATE, FLAG_ACK | FLAG_PSH, 16'd1400, next_stamp()));
    steps.push_back(with_fields(reply, OP_UPDATE, FLAG_ACK, 16'd52, next_stamp()));
    steps.push_back(with_fields(owner, OP_QUERY, 8'h00, 16'd0, next_stamp()));
    steps.push_back(with_fields(owner, OP_INSERT, 8'h00, 16'd7, next_stamp()));
    steps.push_back(with_fields(intruder, OP_INSERT, 8'h00, 16'd9, next_stamp()));
    steps.push_back(with_fields(intruder, OP_UPDATE, FLAG_ACK, 16'd100, next_stamp()));
    steps.push_back(with_fields(intruder, OP_QUERY, 8'h00, 16'd0, next_stamp()));
    steps.push_back(with_fields(reply, OP_DELETE, 8'h00, 16'd0, next_stamp()));
    steps.push_back(with_fields(owner, OP_UPDATE, FLAG_ACK, 16'd52, next_stamp()));
    steps.push_back(with_fields(intruder, OP_INSERT, 8'h00, 16'd11, next_stamp()));
    steps.push_back(with_fields(swap_endpoints(intruder), OP_UPDATE, FLAG_FIN, 16'd40, next_stamp()));
    steps.push_back(with_fields(intruder, OP_UPDATE, FLAG_SYN, 16'd40, next_stamp()));
    steps.push_back(with_fields(intruder, OP_UPDATE, FLAG_RST, 16'd40, next_stamp()));
    steps.push_back(with_fields(intruder, OP_UPDATE, FLAG_ACK, 16'd40, next_stamp()));
    steps.push_back(with_fields(intruder, OP_QUERY, 8'h00, 16'd0, next_stamp()));
    steps.push_back(with_fields(intruder, OP_DELETE, 8'h00, 16'd0, next_stamp()));
    steps.push_back(with_fields(owner, OP_INSERT, 8'h00, 16'd13, next_stamp()));
  endfunction

  // Each lane in turn sends two requests to one line back to back while
  // the other lane sends to the same shard, so both X1 queues feed the X2
  // arbiter at once.
  task automatic lane_order_case();
    logic [175:0] owner;
    logic [175:0] request;
    int           other;

    case_open();
    for (int shard = 0; shard < 4; shard++)
      for (int lane = 0; lane < 2; lane++) begin
        other = 1 - lane;
        owner = random_flow(12'h003, 12'(shard));
        for (int i = 0; i < 6; i++)
          push_request(other, with_fields(random_flow(12'h003, 12'(shard)), i % 2 ? OP_QUERY : OP_INSERT,
                                          8'h00, 16'(i), next_stamp()));
        push_request(lane, with_fields(owner, OP_INSERT, 8'h00, 16'(shard), next_stamp()));
        push_request(lane, with_fields(owner, OP_UPDATE, FLAG_SYN, 16'd60, next_stamp()));
        request = swap_endpoints(owner);
        push_request(lane, with_fields(request, OP_UPDATE, FLAG_SYN | FLAG_ACK, 16'd60, next_stamp()));
        push_request(lane, with_fields(owner, OP_DELETE, 8'h00, 16'd0, next_stamp()));
        push_request(lane, with_fields(owner, OP_QUERY, 8'h00, 16'd0, next_stamp()));
        wait_drain();
      end
    case_close("mc_lane_order");
  endtask

  task automatic test_same_line_spacing();
    logic [175:0] owner;
    logic [175:0] intruder;
    logic [175:0] fillers [$];
    logic [175:0] steps [$];
    logic [11:0]  place;
    logic [11:0]  other;
    int           lane;

    cycle_limit = 12000;
    power_up();

    for (int spacing = 1; spacing <= 6; spacing++)
      for (int filler = 0; filler < 3; filler++) begin
        place    = 12'({2'(spacing), 2'(spacing + filler)});
        owner    = random_flow(12'h00F, place);
        intruder = colliding_flow(owner);
        fillers.delete();
        for (int i = 0; i < 6; i++) begin
          other = {place[11:4], place[3:2] + 2'(1 + i % 3), place[1:0]};
          fillers.push_back(random_flow(12'h00F, filler == 1 ? place : other));
        end
        line_sequence(owner, intruder, steps);

        // filler 0 leaves gaps, 1 fills them on the same bank, 2 on the other banks;
        // with fillers the same-line requests alternate between the lanes
        foreach (steps[i]) begin
          lane = (filler == 0) ? NET : i % 2;
          if (filler == 0)
            push_request(lane, steps[i], i == 0 ? 0 : spacing - 1);
          else begin
            push_request(lane, steps[i]);
            for (int k = 0; k < spacing - 1; k++)
              push_request(lane, with_fields(fillers[(i + k) % fillers.size()], OP_QUERY, 8'h00,
                                             16'd0, next_stamp()));
          end
        end
        wait_drain();
      end

    // counterexamples of the pipeline model
    pattern_case("mc_loop_distance1", "AAAYYYYA", 0, 0);
    pattern_case("mc_s6_copy_distance3", "AYYAQQQQ", 1, 0);
    pattern_case("mc_buffer_sample", "AYYYAYYY", 2, 0);
    pattern_case("mc_r2_write_joins", "AAYYQYYY", 3, 0);
    pattern_case("mc_merge_during_drain", "AYAYQQYYY", 0, 0);
    lane_order_case();

    // back-to-back updates of one line from both lanes
    owner = random_flow(12'h000, 12'h000);
    push_request(NET, with_fields(owner, OP_INSERT, 8'h00, 16'd5, next_stamp()));
    wait_drain();
    for (int i = 0; i < 24; i++) begin
      push_request(NET, with_fields(owner, OP_UPDATE, FLAG_ACK, 16'(100 + i), next_stamp()));
      push_request(HOST, with_fields(swap_endpoints(owner), OP_UPDATE, FLAG_ACK, 16'(200 + i), next_stamp()));
    end
    wait_drain();
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Results held back
  // --------------------------------------------------------------------------

  // Both lanes send writes to one bank of two shards, so each of those takes
  // one request in two cycles and queues the rest. The lane under test then
  // sends a burst to the target shard, which returns a result in every cycle
  // while the two slow shards still return its older ones. The lane's
  // arbiter serves the target's result queue in fewer than half the cycles,
  // so that queue fills and its credits run out.
  task automatic result_queue_bursts();
    logic [175:0] first_slow [$];
    logic [175:0] second_slow [$];
    logic [175:0] load [2][$];
    int           other;

    for (int target = 0; target < 4; target++)
      for (int lane = 0; lane < 2; lane++) begin
        other = 1 - lane;
        bank_flows((target + 1) % 4, 2, 16, first_slow);
        bank_flows((target + 3) % 4, 2, 16, second_slow);
        load[0].delete();
        load[1].delete();
        for (int i = 0; i < 16; i++) begin
          load[i < 10 ? other : lane].push_back(first_slow[i]);
          load[i < 10 ? other : lane].push_back(second_slow[i]);
        end

        // flows in place first
        for (int l = 0; l < 2; l++)
          foreach (load[l][i])
            push_request(l, with_fields(load[l][i], OP_INSERT, 8'h00, 16'(i), next_stamp()));
        wait_drain();

        for (int i = 0; i < 160; i++)
          push_request(other, with_fields(load[other][i % load[other].size()], OP_UPDATE, FLAG_ACK,
                                          16'($urandom_range(40, 1500)), next_stamp()));
        for (int i = 0; i < 40; i++)
          push_request(lane, with_fields(load[lane][i % load[lane].size()], OP_UPDATE, FLAG_ACK,
                                         16'($urandom_range(40, 1500)), next_stamp()));
        for (int i = 0; i < 24; i++)
          push_request(lane, with_fields(random_flow(12'h003, 12'(target)), OP_QUERY, 8'h00, 16'd0,
                                         next_stamp()));
        wait_drain();
      end
  endtask

  // Both lanes send four requests each to one shard, three cycles apart,
  // and then a burst longer than the station, with both result ports held
  // until the burst has been taken.
  task automatic station_case();
    logic [175:0] flows [$];

    case_open();
    for (int shard = 0; shard < 4; shard++) begin
      flows.delete();
      for (int i = 0; i < 12; i++)
        flows.push_back(random_flow(12'h003, 12'(shard)));
      for (int i = 0; i < 4; i++)
        for (int lane = 0; lane < 2; lane++)
          push_request(lane, with_fields(flows[2 * i + lane], OP_INSERT, 8'h00, 16'(i), next_stamp()),
                       i == 0 ? 0 : 3);
      wait_drain();

      set_rsp(NET, RSP_HOLD);
      set_rsp(HOST, RSP_HOLD);
      for (int i = 0; i < 12; i++)
        for (int lane = 0; lane < 2; lane++)
          push_request(lane, with_fields(flows[(i + 5 * lane) % 12], i % 3 ? OP_UPDATE : OP_QUERY,
                                         FLAG_ACK, 16'($urandom_range(40, 1500)), next_stamp()));
      wait_cycles(60);
      set_rsp(NET, RSP_ALWAYS);
      set_rsp(HOST, RSP_ALWAYS);
      wait_drain();
    end
    case_close("mc_station_reserve");
  endtask

  task automatic test_backpressure();
    cycle_limit = 16000;
    power_up();
    fill_pool(1024, 12'h000, 12'h000);
    start_traffic();

    // both reorder buffers fill
    set_rsp(NET, RSP_HOLD);
    set_rsp(HOST, RSP_HOLD);
    wait_cycles(300);
    for (int lane = 0; lane < 2; lane++)
      if (outstanding[lane].size() != 128)
        fail($sformatf("lane %0d stopped at %0d results awaiting transfer, not 128", lane,
                       outstanding[lane].size()));

    // one lane drains while the other stays full
    set_rsp(NET, RSP_RANDOM, 50);
    wait_cycles(300);
    if (outstanding[HOST].size() != 128)
      fail($sformatf("host lane holds %0d results, not 128", outstanding[HOST].size()));

    set_rsp(NET, RSP_RANDOM, 30);
    set_rsp(HOST, RSP_RANDOM, 30);
    wait_cycles(800);

    for (int burst = 0; burst < 6; burst++) begin
      set_rsp(NET, RSP_HOLD);
      set_rsp(HOST, burst % 2 ? RSP_HOLD : RSP_RANDOM, 90);
      wait_cycles($urandom_range(60, 200));
      set_rsp(NET, RSP_RANDOM, 70);
      set_rsp(HOST, RSP_RANDOM, 70);
      wait_cycles($urandom_range(40, 120));
    end

    stop_traffic();
    set_rsp(NET, RSP_ALWAYS);
    set_rsp(HOST, RSP_ALWAYS);
    wait_drain();
    result_queue_bursts();
    station_case();
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [243:0] vector_words [0:1023];
  logic [47:0]  register_words [0:255];

  task automatic replay_model_vectors();
    string files [2] = '{"tests/cases/model_net.hex", "tests/cases/model_host.hex"};
    int    count;
    access_t access;

    for (int lane = 0; lane < 2; lane++) begin
      foreach (vector_words[i])
        vector_words[i] = '0;
      $readmemh(files[lane], vector_words);
      count = 0;
      while (count < 1024 && vector_words[count][243:240] == 4'h1) begin
        push_request(lane, vector_words[count][175:0], $urandom_range(0, 2));
        model_expect[lane].push_back(vector_words[count][239:176]);
        count++;
      end
      if (count == 0)
        fail($sformatf("no vectors read from %s", files[lane]));
      $display("%0d reference model vectors for lane %0d", count, lane);
    end
    wait_drain();
    if (model_expect[0].size() || model_expect[1].size())
      fail("reference model vectors left unchecked");

    foreach (register_words[i])
      register_words[i] = '0;
    $readmemh("tests/cases/model_registers.hex", register_words);
    count = 0;
    while (count < 256 && register_words[count][47:44] == 4'h1) begin
      read_check(register_words[count][43:32], 0, access);
      if (access.response !== OKAY || access.data !== register_words[count][31:0])
        fail($sformatf("register %03h read %b %h, the reference model gives %h",
                       register_words[count][43:32], access.response, access.data,
                       register_words[count][31:0]));
      count++;
    end
    if (count == 0)
      fail("no register values read from the reference model file");
  endtask

  task automatic write_read_together();
    bit          write_done;
    bit          read_done;
    int          write_edge;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;

    while (axi_busy)
      @(drive_point);
    axi_busy = 1;
    wait_axi_launch();
    awaddr  = ADDR_LANE_CONTROL;
    wdata   = 32'h2;
    wstrb   = 4'hF;
    araddr  = ADDR_LANE_CONTROL;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    bready  = 1'b1;
    rready  = 1'b1;
    write_done = 0;
    read_done  = 0;

    for (int waited = 0; waited < 200 && !(write_done && read_done); waited++) begin
      @(drive_point);
      if (!axi_edge_now)
        continue;
      if (aw_fire_now)
        awvalid = 1'b0;
      if (w_fire_now)
        wvalid = 1'b0;
      if (ar_fire_now)
        arvalid = 1'b0;
      if (sampled_rvalid && !write_done)
        fail("read answered before the write presented with it");
      if (b_fire_now) begin
        write_done     = 1;
        write_edge     = edge_count;
        write_response = sampled_bresp;
      end
      if (r_fire_now) begin
        read_done     = 1;
        read_response = sampled_rresp;
        read_data     = sampled_rdata;
      end
    end
    axi_busy = 0;

    if (!write_done || !read_done)
      fail("write and read presented together did not both complete");
    else begin
      if (write_response !== OKAY || read_response !== OKAY || read_data !== 32'h2)
        fail($sformatf("write and read together gave %b, %b %h; expected OKAY, OKAY 2",
                       write_response, read_response, read_data));
      apply_write(ADDR_LANE_CONTROL, 32'h2, write_edge);
    end
  endtask

  // register value with no request in flight
  function automatic logic [31:0] quiet_value(logic [11:0] address);
    int shard;
    int word;

    case (register_kind(address, shard, word))
      REG_CORE:
        case (address & 12'hFFC)
          ADDR_LANE_CONTROL:  return {30'd0, lane_control};
          ADDR_NET_ACCEPTED:  return lane_accepted[NET];
          ADDR_NET_RESULTS:   return lane_results[NET];
          ADDR_HOST_ACCEPTED: return lane_accepted[HOST];
          default:            return lane_results[HOST];
        endcase
      REG_SHARD:
        return word == WORD_CONTROL ? {31'd0, freeze[shard]} : shard_count[shard][word];
      default:
        return 32'd0;
    endcase
  endfunction

  // A second access presented while the first waits for its core or shard
  // answer, or for its response ready, must wait until that response is
  // transferred.
  task automatic overlapped_access(bit write_first, logic [11:0] write_address, logic [31:0] write_data,
                                   logic [11:0] read_address, int hold_cycles);
    bit          first_done;
    bit          second_done;
    int          write_edge;
    int          waited;
    int          hold;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    logic [31:0] expected;

    // a read behind the write of its own register gives the new value
    expected = (write_first && read_address == write_address) ? write_data : quiet_value(read_address);

    while (axi_busy)
      @(drive_point);
    axi_busy              = 1;
    lane_control_changing = write_address == ADDR_LANE_CONTROL;
    wait_axi_launch();
    awaddr  = write_address;
    wdata   = write_data;
    wstrb   = 4'hF;
    araddr  = read_address;
    awvalid = write_first;
    wvalid  = write_first;
    arvalid = !write_first;
    bready  = 1'b0;
    rready  = 1'b0;
    first_done  = 0;
    second_done = 0;
    hold        = 0;
    write_edge  = 0;

    for (waited = 0; waited < 200 && !(first_done && second_done); waited++) begin
      @(drive_point);
      if (!axi_edge_now)
        continue;
      if (aw_fire_now)
        awvalid = 1'b0;
      if (w_fire_now)
        wvalid = 1'b0;
      if (ar_fire_now)
        arvalid = 1'b0;

      // second access two axi_clk cycles in
      if (waited == 1) begin
        awvalid = !write_first;
        wvalid  = !write_first;
        arvalid = write_first;
      end

      // first response held back
      if ((write_first ? sampled_bvalid : sampled_rvalid) && !first_done) begin
        hold++;
        if (hold >= hold_cycles) begin
          bready = write_first;
          rready = !write_first;
        end
      end
      if ((write_first ? sampled_rvalid : sampled_bvalid) && !first_done)
        fail("an access was answered while the one before it awaited its response");

      if (b_fire_now) begin
        write_response = sampled_bresp;
        write_edge     = edge_count;
        if (write_first) begin
          first_done = 1;
          bready     = 1'b0;
          rready     = 1'b1;
        end
        else
          second_done = 1;
      end
      if (r_fire_now) begin
        read_response = sampled_rresp;
        read_data     = sampled_rdata;
        if (!write_first) begin
          first_done = 1;
          rready     = 1'b0;
          bready     = 1'b1;
        end
        else
          second_done = 1;
      end
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b1;
    rready  = 1'b1;
    axi_busy              = 0;
    lane_control_changing = 0;

    if (!first_done || !second_done)
      fail("overlapping accesses did not both complete");
    else if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("overlapping accesses gave %b and %b", write_response, read_response));
    else if (read_data !== expected)
      fail($sformatf("read of %03h %s a write to %03h gave %h, expected %h", read_address,
                     write_first ? "behind" : "ahead of", write_address, read_data, expected));
    if (write_edge > 0)
      apply_write(write_address, write_data, write_edge);
  endtask

  // An AXI reset that meets an access. With taken_before 0 the access is
  // presented at the first axi_clk edge that samples axi_rst_n low, where
  // the readies are still high, and it must have no effect and no response.
  // With taken_before 1 it is taken at the edge before, its response ready
  // stays low, and the response valid must fall with the readies. Writes
  // go to LANE_CONTROL in the first form and to ID in the second, which
  // answers without the core.
  task automatic axi_reset_at_access(bit write, bit taken_before);
    string name;
    int    waited;
    int    low_cycles;
    bit    response_seen;

    name = "axi_reset_at_read";
    if (write)
      name = "axi_reset_at_write";
    if (taken_before)
      name = {name, "_response"};
    else
      name = {name, "_take"};
    while (axi_busy)
      @(drive_point);
    axi_busy = 1;
    wait_axi_launch();

    awaddr      = taken_before ? ADDR_ID : ADDR_LANE_CONTROL;
    wdata       = 32'h0;
    wstrb       = 4'hF;
    araddr      = ADDR_ID;
    awvalid     = write;
    wvalid      = write;
    arvalid     = !write;
    bready      = !taken_before;
    rready      = !taken_before;
    expect_idle = !taken_before;
    low_cycles  = 0;

    if (taken_before) begin
      waited = 0;
      do begin
        @(drive_point);
        waited++;
      end while (!(axi_edge_now && (write ? aw_fire_now && w_fire_now : ar_fire_now)) && waited < 40);
      if (waited >= 40)
        fail($sformatf("case %s: the access was not taken", name));
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
    end

    axi_rst_n = 1'b0;
    if (!taken_before) begin
      do begin
        @(drive_point);
        low_cycles++;
      end while (!axi_edge_now);
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
    end
    response_seen = 0;
    for (int cycle = low_cycles; cycle < 16; cycle++) begin
      @(drive_point);
      if (sampled_bvalid || sampled_rvalid)
        response_seen = 1;
    end
    axi_rst_n = 1'b1;

    wait_cycles(12);
    bready      = 1'b1;
    rready      = 1'b1;
    wait_cycles(8);
    expect_idle = 0;
    axi_busy    = 0;
    if (taken_before && !response_seen)
      fail($sformatf("case %s: no response valid rose before the reset", name));
    read_expect(ADDR_LANE_CONTROL, OKAY, 32'h3);
    read_expect(ADDR_ID, OKAY, ID_VALUE);
    $display("case %s: done", name);
  endtask

  task automatic test_axi();
    access_t     access;
    logic [11:0] unmapped [12] = '{12'h00C, 12'h020, 12'h024, 12'h0FC, 12'h124, 12'h13C,
                                   12'h164, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
    int          count;
    int          counts [2];
    int          edge_seen;
    int          settings [4] = '{2, 1, 0, 3};
    logic [31:0] holds;

    cycle_limit = 60000;
    power_up();
    replay_model_vectors();

    // identification and status
    for (int offset = 0; offset < 4; offset++)
      read_expect(ADDR_ID + 12'(offset), OKAY, ID_VALUE);
    read_expect(ADDR_STATUS, OKAY, 32'h1);
    read_expect(ADDR_LANE_CONTROL + 12'h3, OKAY, 32'h3);

    // unmapped addresses
    foreach (unmapped[i]) begin
      read_reg(unmapped[i]);
      write_reg(unmapped[i], 32'hFFFF_FFFF);
    end

    // read-only registers
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'h0);
    for (int i = 0; i < 4; i++)
      write_reg(ADDR_NET_ACCEPTED + 12'(4 * i), 32'hFFFF_FFFF);
    for (int shard = 0; shard < 4; shard++)
      for (int word = WORD_REQUESTS; word <= WORD_HOLDS; word++)
        write_reg(shard_address(shard, word), 32'h0);
    read_expect(ADDR_ID, OKAY, ID_VALUE);
    read_all_counters();

    // byte strobes
    write_reg(ADDR_LANE_CONTROL, 32'h0, 4'hE);
    write_reg(ADDR_LANE_CONTROL, 32'h0, 4'h0);
    read_expect(ADDR_LANE_CONTROL, OKAY, 32'h3);
    write_reg(ADDR_LANE_CONTROL + 12'h2, 32'hFFFF_FFFD, 4'h1);
    read_expect(ADDR_LANE_CONTROL, OKAY, 32'h1);
    write_reg(shard_address(2, WORD_CONTROL), 32'hFFFF_FF01, 4'hE);
    read_expect(shard_address(2, WORD_CONTROL), OKAY, 32'h0);

    // a disabled lane holds its request until it is enabled again
    fill_pool(256, 12'h000, 12'h000);
    count = lane_accepted[HOST];
    push_request(HOST, next_request(HOST));
    wait_cycles(60);
    if (lane_accepted[HOST] != count)
      fail("the host lane accepted a request while disabled");
    write_reg(ADDR_LANE_CONTROL, 32'h3);
    edge_seen = lane_control_edge;
    while (lane_accepted[HOST] == count && edge_count <= edge_seen + 5)
      @(drive_point);
    if (lane_accepted[HOST] == count)
      fail("the host lane did not accept within 4 cycles of being enabled");
    wait_drain();

    // lanes switched off and on in traffic
    start_traffic();
    foreach (settings[setting]) begin
      wait_cycles(80);
      write_reg(ADDR_LANE_CONTROL, 32'(settings[setting]));
      wait_cycles(5);
      for (int lane = 0; lane < 2; lane++)
        counts[lane] = lane_accepted[lane];
      wait_cycles(40);
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_control[lane] && lane_accepted[lane] == counts[lane])
          fail($sformatf("lane %0d enabled but accepted nothing in 40 cycles", lane));
        if (!lane_control[lane] && lane_accepted[lane] != counts[lane])
          fail($sformatf("lane %0d accepted while disabled", lane));
      end
    end
    write_reg(ADDR_LANE_CONTROL, 32'h3);
    reads_in_traffic(16);
    stop_traffic();
    wait_drain();
    evaluate_deferred(1);

    // write channel orders, write then read
    for (int order = 0; order < 3; order++)
      for (int shard = 0; shard < 4; shard++) begin
        write_check(shard_address(shard, WORD_CONTROL), 32'h1, 4'h1, order, 0, access);
        read_expect(shard_address(shard, WORD_CONTROL), OKAY, 32'h1);
        write_check(shard_address(shard, WORD_CONTROL), 32'h0, 4'hF, (order + 1) % 3, 3, access);
        read_check(shard_address(shard, WORD_CONTROL), 4, access);
      end

    // accesses presented while another awaits its response
    overlapped_access(1, ADDR_LANE_CONTROL, 32'h1, ADDR_LANE_CONTROL, 10);
    read_expect(ADDR_LANE_CONTROL, OKAY, 32'h1);
    overlapped_access(0, ADDR_LANE_CONTROL, 32'h3, ADDR_NET_ACCEPTED, 10);
    read_expect(ADDR_LANE_CONTROL, OKAY, 32'h3);

    // The same across the shard register bus, which answers later. The first
    // response is held for only two cycles, so the second access still gets
    // its answer within 16 axi_clk cycles of being taken.
    overlapped_access(1, shard_address(2, WORD_CONTROL), 32'h1, shard_address(2, WORD_CONTROL), 2);
    overlapped_access(0, shard_address(2, WORD_CONTROL), 32'h0, shard_address(3, WORD_REQUESTS), 2);
    overlapped_access(1, shard_address(0, WORD_CONTROL), 32'h0, shard_address(1, WORD_UPDATES), 2);
    overlapped_access(0, ADDR_LANE_CONTROL, 32'h3, shard_address(0, WORD_BYTES), 2);
    read_expect(shard_address(2, WORD_CONTROL), OKAY, 32'h0);

    // responses held back on registers that read nonzero
    read_check(ADDR_NET_ACCEPTED, 5, access);
    read_check(shard_address(1, WORD_REQUESTS), 5, access);

    // write and read together: the write goes first
    write_read_together();
    read_expect(ADDR_LANE_CONTROL, OKAY, 32'h2);
    write_reg(ADDR_LANE_CONTROL, 32'h3);

    // idle shards behind closed clock gates
    wait_cycles(300);
    read_all_counters();

    // AXI reset at an access edge
    for (int write = 0; write < 2; write++)
      for (int taken_before = 0; taken_before < 2; taken_before++)
        axi_reset_at_access(write, taken_before);
    push_request(NET, next_request(NET));
    push_request(HOST, next_request(HOST));
    wait_drain();

    // FREEZE and CLEAR
    for (int shard = 0; shard < 4; shard++) begin
      write_reg(shard_address(shard, WORD_CONTROL), 32'h1);
      read_check(shard_address(shard, WORD_HOLDS), 0, access);
      holds = access.data;
      start_traffic();
      wait_cycles(150);
      stop_traffic();
      wait_drain();
      read_all_counters();
      read_expect(shard_address(shard, WORD_HOLDS), OKAY, holds);
      write_reg(shard_address(shard, WORD_CONTROL), 32'h0);
      start_traffic();
      wait_cycles(100);
      stop_traffic();
      wait_drain();
      read_all_counters();
      write_reg(shard_address(shard, WORD_CONTROL), 32'h2);
      read_expect(shard_address(shard, WORD_CONTROL), OKAY, 32'h0);
      read_all_counters();
    end
    write_reg(shard_address(1, WORD_CONTROL), 32'h3);
    read_expect(shard_address(1, WORD_CONTROL), OKAY, 32'h1);
    read_all_counters();
    write_reg(shard_address(1, WORD_CONTROL), 32'h0);

    // SLVERR during the sweep
    core_reset(16);
    read_expect(ADDR_ID, OKAY, ID_VALUE);
    read_expect(ADDR_STATUS, OKAY, 32'h0);
    read_expect(ADDR_LANE_CONTROL, SLVERR, 32'h0);
    read_expect(ADDR_NET_RESULTS, SLVERR, 32'h0);
    read_expect(shard_address(3, WORD_REQUESTS), SLVERR, 32'h0);
    write_check(ADDR_LANE_CONTROL, 32'h0, 4'hF, 0, 0, access);
    if (access.response !== SLVERR)
      fail($sformatf("write to LANE_CONTROL during the sweep gave %b, expected SLVERR", access.response));
    write_check(shard_address(0, WORD_CONTROL), 32'h1, 4'hF, 1, 0, access);
    if (access.response !== SLVERR)
      fail($sformatf("write to SHARD_CONTROL during the sweep gave %b, expected SLVERR", access.response));
    read_expect(12'h040, DECERR, 32'h0);
    wait_lanes_ready();
    wait_cycles(20);
    read_expect(ADDR_STATUS, OKAY, 32'h1);
    read_expect(ADDR_LANE_CONTROL, OKAY, 32'h3);
    read_expect(shard_address(0, WORD_CONTROL), OKAY, 32'h0);
    read_all_counters();
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic access_during_core_reset(bit write, int offset);
    access_t access;
    bit      done;
    int      launches;

    done     = 0;
    launches = axi_launches;
    fork
      begin
        if (write)
          write_check(ADDR_LANE_CONTROL, 32'h1, 4'hF, 0, 0, access);
        else
          read_check(ADDR_NET_ACCEPTED, 0, access);
        done = 1;
      end
    join_none
    while (axi_launches == launches)
      @(drive_point);
    wait_cycles(offset);
    core_reset(16);
    while (!done)
      @(drive_point);
    wait_lanes_ready();
    wait_cycles(20);
    read_expect(ADDR_LANE_CONTROL, OKAY, 32'h3);
  endtask

  // One-bank traffic on shard 0 keeps the bank's group full, and a core
  // reset arrives in the middle of it. The sweep writes row 0 of every bank
  // in its first cycle, so an entry that outlives the reset and drains then
  // leaves row 0 as it was. Every line used, row 0 among them, must read
  // back empty.
  // A buffer entry that stays valid through the reset drains while the
  // sweep runs, and a drain takes its bank from the sweep for that cycle,
  // so one of the first rows keeps its old line. The case therefore holds
  // lines in the bank's first eight rows, and it resets at several offsets
  // so that the reset meets the group in different states. The offset also
  // chooses the shard, so that every shard meets every bank.
  task automatic reset_with_full_group(int bank, int offset);
    logic [175:0] flows [$];
    logic [175:0] saved_pool [$];
    logic [175:0] flow;
    logic [7:0]   row;
    int           saved_weight [4];
    int           first;
    int           shard;
    bit           taken [256];

    shard = (bank + offset) % 4;
    stop_traffic();
    set_rsp(NET, RSP_ALWAYS);
    set_rsp(HOST, RSP_ALWAYS);
    wait_drain();
    wait_lanes_ready();

    for (int first_row = 0; first_row < 8; first_row++) begin
      flows.push_back(random_flow(12'hFFF, 12'({8'(first_row), 2'(bank), 2'(shard)})));
      taken[first_row] = 1;
    end
    while (flows.size() < 12) begin
      flow = random_flow(12'h00F, 12'({2'(bank), 2'(shard)}));
      row  = request_line(flow)[11:4];
      if (!taken[row]) begin
        taken[row] = 1;
        flows.push_back(flow);
      end
    end
    foreach (flows[i])
      push_request(i % 2, with_fields(flows[i], OP_INSERT, 8'h00, 16'(i), next_stamp()));
    wait_drain();

    saved_pool   = pool;
    saved_weight = weight;
    pool         = flows;
    weight       = '{100, 0, 0, 0};
    start_traffic();
    wait_cycles(60 + bank + offset);
    core_reset(16);
    stop_traffic();
    wait_drain();
    wait_lanes_ready();

    first = results_checked;
    read_back(bank % 2, flows);
    $display("reset with a full group on shard %0d bank %0d at offset %0d: %0d lines read back", shard, bank,
             offset, results_checked - first);
    if (results_checked - first != flows.size())
      fail($sformatf("%0d of %0d lines read back after the reset", results_checked - first, flows.size()));
    pool   = saved_pool;
    weight = saved_weight;
  endtask

  task automatic test_resets();
    access_t access;
    int      duration;
    int      launches;
    bit      done;

    cycle_limit = 60000;

    // random inputs before the first reset, valids low
    req_data[0] = random_request();
    req_data[1] = random_request();
    awaddr      = 12'($urandom());
    araddr      = 12'($urandom());
    wdata       = $urandom();
    wstrb       = 4'($urandom());
    bready      = 1'($urandom());
    rready      = 1'($urandom());
    power_up(16);

    fill_pool(256, 12'h000, 12'h000);
    start_traffic();
    set_rsp(NET, RSP_RANDOM, 80);
    set_rsp(HOST, RSP_RANDOM, 80);

    // core reset alone in traffic
    for (int round = 0; round < 3; round++) begin
      wait_cycles($urandom_range(150, 300));
      done = 0;
      fork
        begin
          read_reg(ADDR_LANE_CONTROL);
          done = 1;
        end
      join_none
      wait_cycles(round * 3);
      core_reset(16, round == 1 ? 2 : 0);
      while (!done)
        @(drive_point);
      read_reg(ADDR_NET_ACCEPTED);
      while (sampled_req_ready !== 2'b11)
        @(drive_point);
      read_reg(ADDR_LANE_CONTROL);
      wait_cycles(40);
    end

    // AXI reset alone in traffic and in an access
    for (int offset = 0; offset < 10; offset++) begin
      wait_cycles($urandom_range(20, 60));
      done     = 0;
      launches = axi_launches;
      fork
        begin
          access_t abandoned;
          raw_access(offset % 2, offset % 2 ? ADDR_LANE_CONTROL : ADDR_NET_ACCEPTED, 32'h3,
                     offset % 3, abandoned);
          done = 1;
        end
      join_none
      while (axi_launches == launches)
        @(drive_point);
      wait_cycles(offset);
      axi_reset(16, offset == 3);
      while (!done)
        @(drive_point);
      read_expect(ADDR_ID, OKAY, ID_VALUE);
      read_expect(ADDR_LANE_CONTROL, OKAY, 32'h3);
    end

    // both together in traffic
    for (int round = 0; round < 2; round++) begin
      wait_cycles($urandom_range(100, 200));
      both_reset(16);
      read_expect(ADDR_ID, OKAY, ID_VALUE);
      while (sampled_req_ready !== 2'b11)
        @(drive_point);
      read_reg(ADDR_STATUS);
      wait_cycles(40);
    end

    // core reset with full write-back groups
    for (int bank = 0; bank < 4; bank++)
      for (int offset = 0; offset < 16; offset++)
        reset_with_full_group(bank, offset);

    // core reset in each cycle of an access to a core register
    stop_traffic();
    set_rsp(NET, RSP_ALWAYS);
    set_rsp(HOST, RSP_ALWAYS);
    wait_drain();
    wait_lanes_ready();
    wait_cycles(20);
    read_check(ADDR_NET_ACCEPTED, 0, access);
    duration = access.response_edge - axi_launch_edge;
    $display("core register read takes %0d cycles from launch to response", duration);
    for (int offset = 0; offset <= duration + 1; offset++) begin
      push_request(NET, next_request(NET));
      push_request(NET, next_request(NET));
      wait_drain();
      access_during_core_reset(0, offset);
      access_during_core_reset(1, offset);
    end
    end_test();
  endtask

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      req_data[lane]        = '0;
      gap_left[lane]        = -1;
      presenting[lane]      = 0;
      traffic_on[lane]      = 0;
      traffic_rate[lane]    = 100;
      rsp_mode[lane]        = RSP_ALWAYS;
      rsp_percent[lane]     = 100;
      observed[lane]        = 0;
      outstanding_max[lane] = 0;
      window_accepted[lane] = 0;
      lane_accepted[lane]   = 0;
      lane_results[lane]    = 0;
      ready_since_reset[lane] = 0;
    end
    foreach (status_seen[i])
      status_seen[i] = 0;
    flush_core();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":          test_workload();
      "one_shard":         test_one_shard();
      "latency":           test_latency();
      "idle":              test_idle();
      "one_bank":          test_one_bank();
      "same_flows":        test_same_flows();
      "same_line_spacing": test_same_line_spacing();
      "backpressure":      test_backpressure();
      "axi":               test_axi();
      "resets":            test_resets();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
