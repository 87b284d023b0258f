// ============================================================================
// ctu_shard_faults.v  Shard netlist with planted scan chain faults
// ============================================================================

module ctu_shard (busy, clk, reg_rsp_valid, reg_valid, reg_write, req_ready,
    req_valid, rsp_lane, rsp_valid, rst_n, scan_en, test_mode, reg_addr,
    reg_rdata, reg_wdata, req_data, rsp_data, rsp_tag, scan_in, scan_out);
 output busy;
 input clk;
 output reg_rsp_valid;
 input reg_valid;
 input reg_write;
 output req_ready;
 input req_valid;
 output rsp_lane;
 output rsp_valid;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] reg_addr;
 output [31:0] reg_rdata;
 input [1:0] reg_wdata;
 input [194:0] req_data;
 output [63:0] rsp_data;
 output [6:0] rsp_tag;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire enable_low;
 wire gated_clk;
 wire link0_a;
 wire link0_b;
 wire link0_c;
 wire link1_a;
 wire link1_b;
 wire link1_c;
 wire link2_a;
 wire link2_b;
 wire link2_c;
 wire link2_d;
 wire link2_inverted;
 wire link3_a;
 wire link3_b;
 wire link3_c;
 wire link3_inverted;

 // Clock gate held off, which only its test enable opens
 TIELOx1_ASAP7_75t_L tie (.L(enable_low));
 ICGx1_ASAP7_75t_R gate (.ENA(enable_low),
    .GCLK(gated_clk),
    .SE(test_mode),
    .CLK(clk));

 // Chain 0: three flops, as reported
 SDFHx1_ASAP7_75t_L chain0_a (.CLK(gated_clk), .D(req_valid), .QN(link0_a), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_b (.CLK(gated_clk), .D(link0_a), .QN(link0_b), .SE(scan_en), .SI(link0_a));
 SDFHx1_ASAP7_75t_L chain0_c (.CLK(clk), .D(reg_valid), .QN(link0_c), .SE(scan_en), .SI(link0_b));
 BUFx2_ASAP7_75t_R out0 (.A(link0_c), .Y(scan_out[0]));

 // Chain 1: the second flop's scan input is open
 SDFHx1_ASAP7_75t_L chain1_a (.CLK(clk), .D(req_valid), .QN(link1_a), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain1_b (.CLK(clk), .D(link1_a), .QN(link1_b), .SE(scan_en), .SI());
 SDFHx1_ASAP7_75t_L chain1_c (.CLK(clk), .D(reg_write), .QN(link1_c), .SE(scan_en), .SI(link1_b));
 BUFx2_ASAP7_75t_R out1 (.A(link1_c), .Y(scan_out[1]));

 // Chain 2: four flops and an inverter, one flop more than reported
 SDFHx1_ASAP7_75t_L chain2_a (.CLK(clk), .D(req_valid), .QN(link2_a), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain2_b (.CLK(clk), .D(link2_a), .QN(link2_b), .SE(scan_en), .SI(link2_a));
 SDFHx1_ASAP7_75t_L chain2_c (.CLK(clk), .D(link2_b), .QN(link2_c), .SE(scan_en), .SI(link2_b));
 INVx1_ASAP7_75t_R flip2 (.A(link2_c), .Y(link2_inverted));
 SDFHx1_ASAP7_75t_L chain2_d (.CLK(clk), .D(link2_c), .QN(link2_d), .SE(scan_en), .SI(link2_inverted));
 BUFx2_ASAP7_75t_R out2 (.A(link2_d), .Y(scan_out[2]));

 // Chain 3: an inverter that the report does not count
 SDFHx1_ASAP7_75t_L chain3_a (.CLK(clk), .D(req_valid), .QN(link3_a), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L chain3_b (.CLK(clk), .D(link3_a), .QN(link3_b), .SE(scan_en), .SI(link3_a));
 INVx1_ASAP7_75t_R flip3 (.A(link3_b), .Y(link3_inverted));
 SDFHx1_ASAP7_75t_L chain3_c (.CLK(clk), .D(link3_b), .QN(link3_c), .SE(scan_en), .SI(link3_inverted));
 BUFx2_ASAP7_75t_R out3 (.A(link3_c), .Y(scan_out[3]));
endmodule
