// ============================================================================
// ctu_top.sv  Cutbank-CTU top level
// ============================================================================

module ctu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  output logic         axi_phase,

  input  logic         net_req_valid,
  output logic         net_req_ready,
  input  logic [175:0] net_req_data,
  output logic         net_rsp_valid,
  input  logic         net_rsp_ready,
  output logic [63:0]  net_rsp_data,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [175:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [63:0]  host_rsp_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic         axi_clk;
  logic [3:0]   shard_clk;
  logic [3:0]   shard_rst_n;
  logic         core_reset;
  logic         core_port_enable;
  logic         core_ready;
  logic         axi_reset;
  logic         axi_port_enable;

  logic [3:0]   shard_request_wake;
  logic [3:0]   shard_register_wake;
  logic [3:0]   shard_busy;

  ctu_clock_reset u_clock_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_rst_n           (axi_rst_n),
    .test_mode           (test_mode),
    .shard_request_wake  (shard_request_wake),
    .shard_register_wake (shard_register_wake),
    .shard_busy          (shard_busy),
    .axi_clk             (axi_clk),
    .shard_clk           (shard_clk),
    .shard_rst_n         (shard_rst_n),
    .core_reset          (core_reset),
    .core_port_enable    (core_port_enable),
    .core_ready          (core_ready),
    .axi_reset           (axi_reset),
    .axi_port_enable     (axi_port_enable),
    .axi_phase           (axi_phase)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic         net_accepted;
  logic         net_result;
  logic         host_accepted;
  logic         host_result;
  logic [1:0]   lane_enable;

  logic [3:0]      shard_reg_valid;
  logic [3:0]      shard_reg_write;
  logic [3:0][3:0] shard_reg_addr;
  logic [3:0][1:0] shard_reg_wdata;
  logic [3:0]   shard_reg_rsp_valid;
  logic [127:0] shard_reg_rdata;

  ctu_axi_regs u_axi_regs (
    .clk                 (clk),
    .axi_clk             (axi_clk),
    .core_reset          (core_reset),
    .core_ready          (core_ready),
    .axi_rst_n           (axi_rst_n),
    .axi_reset           (axi_reset),
    .axi_port_enable     (axi_port_enable),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awprot        (s_axi_awprot),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arprot        (s_axi_arprot),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .net_accepted        (net_accepted),
    .net_result          (net_result),
    .host_accepted       (host_accepted),
    .host_result         (host_result),
    .lane_enable         (lane_enable),
    .shard_reg_valid     (shard_reg_valid),
    .shard_reg_write     (shard_reg_write),
    .shard_reg_addr      (shard_reg_addr),
    .shard_reg_wdata     (shard_reg_wdata),
    .shard_reg_rsp_valid (shard_reg_rsp_valid),
    .shard_reg_rdata     (shard_reg_rdata),
    .shard_register_wake (shard_register_wake)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic         net_allocate;
  logic [6:0]   net_allocate_tag;
  logic [3:0]   net_credit_return;
  logic [3:0]   net_launch_valid;
  logic [194:0] net_launch_data;

  logic         host_allocate;
  logic [6:0]   host_allocate_tag;
  logic [3:0]   host_credit_return;
  logic [3:0]   host_launch_valid;
  logic [194:0] host_launch_data;

  ctu_lane_ingress u_net_lane (
    .clk                (clk),
    .core_reset         (core_reset),
    .core_port_enable   (core_port_enable),
    .core_ready         (core_ready),
    .lane_enable        (lane_enable[0]),
    .lane               (1'b0),
    .req_valid          (net_req_valid),
    .req_ready          (net_req_ready),
    .req_data           (net_req_data),
    .accepted           (net_accepted),
    .result_transferred (net_result),
    .allocate           (net_allocate),
    .allocate_tag       (net_allocate_tag),
    .credit_return      (net_credit_return),
    .launch_valid       (net_launch_valid),
    .launch_data        (net_launch_data)
  );

  ctu_lane_ingress u_host_lane (
    .clk                (clk),
    .core_reset         (core_reset),
    .core_port_enable   (core_port_enable),
    .core_ready         (core_ready),
    .lane_enable        (lane_enable[1]),
    .lane               (1'b1),
    .req_valid          (host_req_valid),
    .req_ready          (host_req_ready),
    .req_data           (host_req_data),
    .accepted           (host_accepted),
    .result_transferred (host_result),
    .allocate           (host_allocate),
    .allocate_tag       (host_allocate_tag),
    .credit_return      (host_credit_return),
    .launch_valid       (host_launch_valid),
    .launch_data        (host_launch_data)
  );

  // ==========================================================================
  // Crossbars
  // ==========================================================================

  logic [3:0]        station_free;
  logic [3:0]        station_reserve;

  logic [3:0]        shard_req_valid;
  logic [3:0][194:0] shard_req_data;
  logic [3:0]        shard_req_ready;
  logic [3:0]        shard_rsp_valid;
  logic [3:0][63:0]  shard_rsp_data;
  logic [3:0][6:0]   shard_rsp_tag;
  logic [3:0]        shard_rsp_lane;

  logic              net_write_valid;
  logic [6:0]        net_write_tag;
  logic [63:0]       net_write_data;
  logic              host_write_valid;
  logic [6:0]        host_write_tag;
  logic [63:0]       host_write_data;

  ctu_request_xbar u_request_xbar (
    .clk                (clk),
    .core_reset         (core_reset),
    .net_launch_valid   (net_launch_valid),
    .net_launch_data    (net_launch_data),
    .net_credit_return  (net_credit_return),
    .host_launch_valid  (host_launch_valid),
    .host_launch_data   (host_launch_data),
    .host_credit_return (host_credit_return),
    .station_free       (station_free),
    .station_reserve    (station_reserve),
    .shard_req_ready    (shard_req_ready),
    .shard_req_valid    (shard_req_valid),
    .shard_req_data     (shard_req_data),
    .request_wake       (shard_request_wake)
  );

  ctu_result_xbar u_result_xbar (
    .clk              (clk),
    .core_reset       (core_reset),
    .station_reserve  (station_reserve),
    .station_free     (station_free),
    .shard_rsp_valid  (shard_rsp_valid),
    .shard_rsp_data   (shard_rsp_data),
    .shard_rsp_tag    (shard_rsp_tag),
    .shard_rsp_lane   (shard_rsp_lane),
    .net_write_valid  (net_write_valid),
    .net_write_tag    (net_write_tag),
    .net_write_data   (net_write_data),
    .host_write_valid (host_write_valid),
    .host_write_tag   (host_write_tag),
    .host_write_data  (host_write_data)
  );

  // ==========================================================================
  // Reorder buffers
  // ==========================================================================

  ctu_reorder_buffer u_net_rob (
    .clk                (clk),
    .core_reset         (core_reset),
    .core_port_enable   (core_port_enable),
    .core_ready         (core_ready),
    .allocate           (net_allocate),
    .allocate_tag       (net_allocate_tag),
    .write_valid        (net_write_valid),
    .write_tag          (net_write_tag),
    .write_data         (net_write_data),
    .rsp_valid          (net_rsp_valid),
    .rsp_ready          (net_rsp_ready),
    .rsp_data           (net_rsp_data),
    .result_transferred (net_result)
  );

  ctu_reorder_buffer u_host_rob (
    .clk                (clk),
    .core_reset         (core_reset),
    .core_port_enable   (core_port_enable),
    .core_ready         (core_ready),
    .allocate           (host_allocate),
    .allocate_tag       (host_allocate_tag),
    .write_valid        (host_write_valid),
    .write_tag          (host_write_tag),
    .write_data         (host_write_data),
    .rsp_valid          (host_rsp_valid),
    .rsp_ready          (host_rsp_ready),
    .rsp_data           (host_rsp_data),
    .result_transferred (host_result)
  );

  // ==========================================================================
  // Shards
  // ==========================================================================

  ctu_shard u_shard0 (
    .clk           (shard_clk[0]),
    .rst_n         (shard_rst_n[0]),
    .req_valid     (shard_req_valid[0]),
    .req_data      (shard_req_data[0]),
    .req_ready     (shard_req_ready[0]),
    .rsp_valid     (shard_rsp_valid[0]),
    .rsp_data      (shard_rsp_data[0]),
    .rsp_tag       (shard_rsp_tag[0]),
    .rsp_lane      (shard_rsp_lane[0]),
    .busy          (shard_busy[0]),
    .reg_valid     (shard_reg_valid[0]),
    .reg_write     (shard_reg_write[0]),
    .reg_addr      (shard_reg_addr[0]),
    .reg_wdata     (shard_reg_wdata[0]),
    .reg_rsp_valid (shard_reg_rsp_valid[0]),
    .reg_rdata     (shard_reg_rdata[31:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  ctu_shard u_shard1 (
    .clk           (shard_clk[1]),
    .rst_n         (shard_rst_n[1]),
    .req_valid     (shard_req_valid[1]),
    .req_data      (shard_req_data[1]),
    .req_ready     (shard_req_ready[1]),
    .rsp_valid     (shard_rsp_valid[1]),
    .rsp_data      (shard_rsp_data[1]),
    .rsp_tag       (shard_rsp_tag[1]),
    .rsp_lane      (shard_rsp_lane[1]),
    .busy          (shard_busy[1]),
    .reg_valid     (shard_reg_valid[1]),
    .reg_write     (shard_reg_write[1]),
    .reg_addr      (shard_reg_addr[1]),
    .reg_wdata     (shard_reg_wdata[1]),
    .reg_rsp_valid (shard_reg_rsp_valid[1]),
    .reg_rdata     (shard_reg_rdata[63:32]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  ctu_shard u_shard2 (
    .clk           (shard_clk[2]),
    .rst_n         (shard_rst_n[2]),
    .req_valid     (shard_req_valid[2]),
    .req_data      (shard_req_data[2]),
    .req_ready     (shard_req_ready[2]),
    .rsp_valid     (shard_rsp_valid[2]),
    .rsp_data      (shard_rsp_data[2]),
    .rsp_tag       (shard_rsp_tag[2]),
    .rsp_lane      (shard_rsp_lane[2]),
    .busy          (shard_busy[2]),
    .reg_valid     (shard_reg_valid[2]),
    .reg_write     (shard_reg_write[2]),
    .reg_addr      (shard_reg_addr[2]),
    .reg_wdata     (shard_reg_wdata[2]),
    .reg_rsp_valid (shard_reg_rsp_valid[2]),
    .reg_rdata     (shard_reg_rdata[95:64]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  ctu_shard u_shard3 (
    .clk           (shard_clk[3]),
    .rst_n         (shard_rst_n[3]),
    .req_valid     (shard_req_valid[3]),
    .req_data      (shard_req_data[3]),
    .req_ready     (shard_req_ready[3]),
    .rsp_valid     (shard_rsp_valid[3]),
    .rsp_data      (shard_rsp_data[3]),
    .rsp_tag       (shard_rsp_tag[3]),
    .rsp_lane      (shard_rsp_lane[3]),
    .busy          (shard_busy[3]),
    .reg_valid     (shard_reg_valid[3]),
    .reg_write     (shard_reg_write[3]),
    .reg_addr      (shard_reg_addr[3]),
    .reg_wdata     (shard_reg_wdata[3]),
    .reg_rsp_valid (shard_reg_rsp_valid[3]),
    .reg_rdata     (shard_reg_rdata[127:96]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Top chains are stitched by scan insertion
  assign scan_out[3:0] = 4'd0;

endmodule
