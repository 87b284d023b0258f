// ============================================================================
// ctu_scan_dut.sv  Netlist held in mode shift
// ============================================================================

module ctu_scan_dut #(
`ifdef SCAN_TOP
  parameter int CHAINS = 20
`else
  parameter int CHAINS = 4
`endif
) (
  input  wire              clk,
  input  wire [CHAINS-1:0] scan_in,
  output wire [CHAINS-1:0] scan_out
);

  // Functional inputs are held low and resets asserted. The shift path
  // must not depend on any of them.
`ifdef SCAN_TOP
  ctu_top u_netlist (
    .clk            (clk),
    .rst_n          (1'b0),
    .axi_rst_n      (1'b0),
    .axi_phase      (),
    .net_req_valid  (1'b0),
    .net_req_ready  (),
    .net_req_data   (176'd0),
    .net_rsp_valid  (),
    .net_rsp_ready  (1'b0),
    .net_rsp_data   (),
    .host_req_valid (1'b0),
    .host_req_ready (),
    .host_req_data  (176'd0),
    .host_rsp_valid (),
    .host_rsp_ready (1'b0),
    .host_rsp_data  (),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   (12'd0),
    .s_axi_awprot   (3'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   (12'd0),
    .s_axi_arprot   (3'd0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  ctu_shard u_netlist (
    .clk           (clk),
    .rst_n         (1'b0),
    .req_valid     (1'b0),
    .req_data      (195'd0),
    .req_ready     (),
    .rsp_valid     (),
    .rsp_data      (),
    .rsp_tag       (),
    .rsp_lane      (),
    .busy          (),
    .reg_valid     (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (4'd0),
    .reg_wdata     (2'd0),
    .reg_rsp_valid (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

endmodule
