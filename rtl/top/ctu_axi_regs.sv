// ============================================================================
// ctu_axi_regs.sv  AXI4-Lite slave and register map
// ============================================================================

module ctu_axi_regs (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         core_reset,
  input  logic         core_ready,
  input  logic         axi_rst_n,
  input  logic         axi_reset,
  input  logic         axi_port_enable,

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

  input  logic         net_accepted,
  input  logic         net_result,
  input  logic         host_accepted,
  input  logic         host_result,
  output logic [1:0]   lane_enable,

  output logic [3:0]      shard_reg_valid,
  output logic [3:0]      shard_reg_write,
  output logic [3:0][3:0] shard_reg_addr,
  output logic [3:0][1:0] shard_reg_wdata,
  input  logic [3:0]      shard_reg_rsp_valid,
  input  logic [127:0]    shard_reg_rdata,
  output logic [3:0]      shard_register_wake
);

  localparam logic [31:0] ID_VALUE = 32'h4354_5531;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Word addresses (byte address bits [11:2])
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_LANE_CONTROL = 10'h002;

  // Request to the core side, held by the AXI side over whole axi_clk
  // periods until the core side acknowledges it
  logic        core_request;
  logic        access_write;
  logic [6:0]  core_request_word;
  logic [1:0]  core_request_data;
  logic        core_ack;
  logic [31:0] core_response_data;

  // ==========================================================================
  // AXI side: channel capture
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CORE,
    ACCESS_RESPONSE
  } access_state_t;

  access_state_t access_state;

  logic        axi_live;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  aw_word;
  logic [1:0]  w_low_bits;
  logic        w_byte0_enable;
  logic [9:0]  ar_word;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;

  // Readies and response valids rise only from axi_clk flops (axi_live,
  // the held flags, the valid flops), and axi_port_enable only takes them
  // down, so the response valids are low from the edge at which the
  // readies fall.
  assign s_axi_awready = axi_live & !aw_held & axi_port_enable;
  assign s_axi_wready  = axi_live & !w_held  & axi_port_enable;
  assign s_axi_arready = axi_live & !ar_held & axi_port_enable;

  assign s_axi_bvalid = bvalid_q & axi_port_enable;
  assign s_axi_bresp  = bresp_q;
  assign s_axi_rvalid = rvalid_q & axi_port_enable;
  assign s_axi_rresp  = rresp_q;
  assign s_axi_rdata  = rdata_q;

  // The readies stay high for the two edges that the synchronizer takes, so
  // a channel is taken only at an edge that samples axi_rst_n high.
  assign aw_take = s_axi_awvalid & s_axi_awready & axi_rst_n;
  assign w_take  = s_axi_wvalid  & s_axi_wready  & axi_rst_n;
  assign ar_take = s_axi_arvalid & s_axi_arready & axi_rst_n;
  assign b_done  = s_axi_bvalid & s_axi_bready;
  assign r_done  = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_low_bits     <= s_axi_wdata[1:0];
      w_byte0_enable <= s_axi_wstrb[0];
    end
    if (ar_take) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // ==========================================================================
  // AXI side: decode
  // ==========================================================================

  logic        start_write;
  logic        start_access;
  logic [9:0]  access_word;
  logic        is_id;
  logic        is_status;
  logic        is_lane_control;
  logic        is_counter;
  logic        is_shard;
  logic        is_shard_control;
  logic        is_core_register;
  logic        is_mapped;
  logic        write_has_effect;
  logic        needs_core;
  logic [1:0]  local_resp;

  // Write first when both could start
  assign start_write  = aw_held & w_held;
  assign start_access = access_state == ACCESS_IDLE & (start_write | ar_held);
  assign access_word  = start_write ? aw_word : ar_word;

  // Shard s word w sits at word address 0x40 + 0x10 s + w
  assign is_id            = access_word == WORD_ID;
  assign is_status        = access_word == WORD_STATUS;
  assign is_lane_control  = access_word == WORD_LANE_CONTROL;
  assign is_counter       = access_word[9:2] == 8'h01;
  assign is_shard         = access_word[9:6] == 4'h1 && access_word[3:0] <= 4'd8;
  assign is_shard_control = is_shard && access_word[3:0] == 4'd0;
  assign is_core_register = is_lane_control | is_counter | is_shard;
  assign is_mapped        = is_id | is_status | is_core_register;

  // Writes to read-only words, or without byte 0, are answered here
  assign write_has_effect = w_byte0_enable & (is_lane_control | is_shard_control);
  assign needs_core       = is_core_register & core_ready & (start_write ? write_has_effect : 1'b1);

  always_comb begin
    local_resp = RESP_OKAY;
    if (!is_mapped) begin
      local_resp = RESP_DECERR;
    end else if (is_core_register && !core_ready) begin
      local_resp = RESP_SLVERR;
    end
  end

  // ==========================================================================
  // AXI side: access sequence
  // ==========================================================================

  logic core_done;

  assign core_done = access_state == ACCESS_CORE & (core_ack | !core_ready);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_live     <= 1'b0;
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      ar_held      <= 1'b0;
      access_state <= ACCESS_IDLE;
      bvalid_q     <= 1'b0;
      rvalid_q     <= 1'b0;
      bresp_q      <= RESP_OKAY;
      rresp_q      <= RESP_OKAY;
      core_request <= 1'b0;
    end else begin
      axi_live <= 1'b1;

      // Channel holds
      if (aw_take) begin
        aw_held <= 1'b1;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end

      case (access_state)

        // Start: core request or local answer
        ACCESS_IDLE: begin
          if (start_access && needs_core) begin
            core_request <= 1'b1;
            access_state <= ACCESS_CORE;
          end else if (start_access) begin
            access_state <= ACCESS_RESPONSE;
            bvalid_q     <= start_write;
            rvalid_q     <= !start_write;
            if (start_write) begin
              bresp_q <= local_resp;
            end else begin
              rresp_q <= local_resp;
            end
          end
        end

        // Core access: acknowledge, or the core went into reset
        ACCESS_CORE: begin
          if (core_done) begin
            core_request <= 1'b0;
            access_state <= ACCESS_RESPONSE;
            bvalid_q     <= access_write;
            rvalid_q     <= !access_write;
            if (access_write) begin
              bresp_q <= core_ack ? RESP_OKAY : RESP_SLVERR;
            end else begin
              rresp_q <= core_ack ? RESP_OKAY : RESP_SLVERR;
            end
          end
        end

        // Response handshake
        ACCESS_RESPONSE: begin
          if (b_done) begin
            bvalid_q     <= 1'b0;
            aw_held      <= 1'b0;
            w_held       <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
          if (r_done) begin
            rvalid_q     <= 1'b0;
            ar_held      <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end

      endcase
    end
  end

  // Access fields and read data
  always_ff @(posedge axi_clk) begin
    if (start_access) begin
      access_write      <= start_write;
      core_request_word <= access_word[6:0];
      core_request_data <= w_low_bits;
    end
    if (start_access && !start_write) begin
      rdata_q <= is_id ? ID_VALUE : {31'd0, is_status & core_ready};
    end
    if (core_done && !access_write) begin
      rdata_q <= core_ack ? core_response_data : 32'd0;
    end
  end

  // ==========================================================================
  // Core side: lane registers
  // ==========================================================================

  logic [1:0]  lane_control;
  logic [31:0] net_accepted_count;
  logic [31:0] net_result_count;
  logic [31:0] host_accepted_count;
  logic [31:0] host_result_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      net_accepted_count  <= 32'd0;
      net_result_count    <= 32'd0;
      host_accepted_count <= 32'd0;
      host_result_count   <= 32'd0;
    end else begin
      net_accepted_count  <= net_accepted_count  + {31'd0, net_accepted};
      net_result_count    <= net_result_count    + {31'd0, net_result};
      host_accepted_count <= host_accepted_count + {31'd0, host_accepted};
      host_result_count   <= host_result_count   + {31'd0, host_result};
    end
  end

  assign lane_enable = lane_control;

  // ==========================================================================
  // Core side: request handling
  // ==========================================================================

  logic        core_start;
  logic        request_shard;
  logic [1:0]  request_shard_index;
  logic [3:0]  request_shard_word;
  logic [31:0] lane_read_data;
  logic        shard_launch;
  logic        shard_wait;
  logic        shard_answer;
  logic [31:0] shard_answer_data;
  logic [3:0]  request_shard_select;
  logic        bus_write;
  logic [3:0]  bus_addr;
  logic [1:0]  bus_wdata;

  // Core words: 0x02 lane control, 0x04 to 0x07 counters, 0x40 to 0x7F shards
  assign request_shard       = core_request_word[6];
  assign request_shard_index = core_request_word[5:4];
  assign request_shard_word  = core_request_word[3:0];

  always_comb begin
    case (core_request_word[2:0])
      3'd4:    lane_read_data = net_accepted_count;
      3'd5:    lane_read_data = net_result_count;
      3'd6:    lane_read_data = host_accepted_count;
      3'd7:    lane_read_data = host_result_count;
      default: lane_read_data = {30'd0, lane_control};
    endcase
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request_shard_select[s] = request_shard_index == 2'(s);
    end
  end

  always_comb begin
    shard_answer_data = 32'd0;
    for (int s = 0; s < 4; s++) begin
      shard_answer_data = shard_answer_data
                        | (shard_reg_rdata[32*s +: 32] & {32{shard_register_wake[s]}});
    end
  end

  assign core_start   = core_request & !core_ack & !shard_launch & !shard_wait & core_ready;
  assign shard_answer = shard_wait & |(shard_reg_rsp_valid & shard_register_wake);

  // An AXI reset can drop the request while a shard access is out. The
  // acknowledge is then withheld, and it always falls with the request, so
  // the fresh AXI side never sees it. The AXI reset lasts longer than any
  // core access, so the request is still low when the old access ends.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_control        <= 2'b11;
      core_ack            <= 1'b0;
      shard_launch        <= 1'b0;
      shard_wait          <= 1'b0;
      shard_register_wake <= 4'b0000;
      shard_reg_valid     <= 4'b0000;
    end else begin
      shard_reg_valid <= 4'b0000;

      // Start
      if (core_start) begin
        if (request_shard) begin
          shard_register_wake <= request_shard_select;
          shard_launch        <= 1'b1;
        end else begin
          core_ack <= 1'b1;
          if (access_write) begin
            lane_control <= core_request_data;
          end
        end
      end

      // Shard launch, one cycle after the wake
      if (shard_launch) begin
        shard_launch    <= 1'b0;
        shard_wait      <= 1'b1;
        shard_reg_valid <= shard_register_wake;
      end

      // Shard response
      if (shard_answer) begin
        shard_wait          <= 1'b0;
        shard_register_wake <= 4'b0000;
        core_ack            <= core_request;
      end

      // Acknowledge release
      if (core_ack && !core_request) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Response data and shard bus fields
  always_ff @(posedge clk) begin
    if (core_start && !request_shard) begin
      core_response_data <= lane_read_data;
    end
    if (shard_answer) begin
      core_response_data <= shard_answer_data;
    end
    if (core_start && request_shard) begin
      bus_write <= access_write;
      bus_addr  <= request_shard_word;
      bus_wdata <= core_request_data;
    end
  end

  // Each shard has its own copy of the bus fields, placed under the shard,
  // so its pins are driven from a register in the strip below it. The copy
  // is loaded at the edge that raises reg_valid, and the shard samples both
  // at the next edge.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (shard_launch && shard_register_wake[s]) begin
        shard_reg_write[s] <= bus_write;
        shard_reg_addr[s]  <= bus_addr;
        shard_reg_wdata[s] <= bus_wdata;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Check arming
  // A random power-up state breaks these invariants until the reset has
  // reached every block around this one, so the checks start only after the
  // reset has been seen for 14 edges in a row. The minimum reset of 16
  // cycles always arms them. A start with every flop at 1 looks like such a
  // history, so it counts only once check_start has shifted in 14 zeros.
  logic [13:0] check_reset_history;
  logic [13:0] check_start;
  logic [15:0] check_armed;

  always_ff @(posedge clk) begin
    check_reset_history <= {check_reset_history[12:0], core_reset};
    check_start         <= {check_start[12:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (&check_reset_history && check_start == 14'd0) begin
      check_armed <= 16'hA5C3;
    end else if (core_reset) begin
      check_armed <= 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset && check_armed == 16'hA5C3) begin
      assert ((shard_register_wake & (shard_register_wake - 4'd1)) == 4'd0);
      assert ((shard_reg_rsp_valid & ~(shard_register_wake & {4{shard_wait}})) == 4'd0);
    end
  end

  // The AXI reset lasts at least 8 axi_clk edges, so six of them arm the
  // slave's checks.
  logic [5:0]  axi_check_reset_history;
  logic [5:0]  axi_check_start;
  logic [15:0] axi_check_armed;

  always_ff @(posedge axi_clk) begin
    axi_check_reset_history <= {axi_check_reset_history[4:0], axi_reset};
    axi_check_start         <= {axi_check_start[4:0], 1'b0};
  end

  always_ff @(posedge axi_clk) begin
    if (&axi_check_reset_history && axi_check_start == 6'd0) begin
      axi_check_armed <= 16'hA5C3;
    end else if (axi_reset) begin
      axi_check_armed <= 16'h0000;
    end
  end

  // The acknowledge falls one core cycle after the request, and a new
  // access starts at least two axi_clk edges later, after the response
  // handshake.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset && axi_check_armed == 16'hA5C3) begin
      assert (!(access_state == ACCESS_IDLE && core_request));
      assert (!(start_access && needs_core && core_ack));
    end
  end

endmodule
