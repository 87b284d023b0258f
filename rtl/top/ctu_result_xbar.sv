// ============================================================================
// ctu_result_xbar.sv  Result stations, result queues and lane arbiters
// ============================================================================

module ctu_result_xbar (
  input  logic             clk,
  input  logic             core_reset,

  input  logic [3:0]       station_reserve,
  output logic [3:0]       station_free,

  input  logic [3:0]       shard_rsp_valid,
  input  logic [3:0][63:0] shard_rsp_data,
  input  logic [3:0][6:0]  shard_rsp_tag,
  input  logic [3:0]       shard_rsp_lane,

  output logic             net_write_valid,
  output logic [6:0]       net_write_tag,
  output logic [63:0]      net_write_data,

  output logic             host_write_valid,
  output logic [6:0]       host_write_tag,
  output logic [63:0]      host_write_data
);

  localparam int         STATION_DEPTH   = 9;
  localparam int         QUEUE_DEPTH     = 4;
  localparam logic [2:0] STATUS_CONFLICT = 3'd4;

  // ==========================================================================
  // R1 result stations
  // ==========================================================================

  // Entry layout: lane [71], tag [70:64], result [63:0]. Pointers are one-hot
  // so that the head select maps to an AND-OR tree.
  logic [71:0]              station_data     [4][STATION_DEPTH];
  logic [STATION_DEPTH-1:0] station_write    [4];
  logic [STATION_DEPTH-1:0] station_read     [4];
  logic [3:0]               station_count    [4];
  logic [3:0]               station_reserved [4];
  logic [71:0]              station_entry    [4];
  logic [71:0]              station_head     [4];
  logic [3:0]               station_pop;
  logic [1:0]               station_to_lane  [4];

  logic [2:0]               station_credit   [4][2];
  logic [1:0]               credit_return    [4];

  // Shard number into line field bits [25:24] for statuses that carry a line
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      station_entry[s] = {shard_rsp_lane[s], shard_rsp_tag[s], shard_rsp_data[s]};
      if (station_entry[s][63:61] <= STATUS_CONFLICT) begin
        station_entry[s][25:24] = 2'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      station_free[s] = station_reserved[s] != 4'(STATION_DEPTH);

      station_head[s] = '0;
      for (int e = 0; e < STATION_DEPTH; e++) begin
        station_head[s] = station_head[s] | ({72{station_read[s][e]}} & station_data[s][e]);
      end

      station_pop[s]        = (station_count[s] != 4'd0)
                              && (station_credit[s][station_head[s][71]] != 3'd0);
      station_to_lane[s][0] = station_pop[s] && !station_head[s][71];
      station_to_lane[s][1] = station_pop[s] && station_head[s][71];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 0; s < 4; s++) begin
        station_write[s]     <= STATION_DEPTH'(1);
        station_read[s]      <= STATION_DEPTH'(1);
        station_count[s]     <= 4'd0;
        station_reserved[s]  <= 4'd0;
        station_credit[s][0] <= 3'(QUEUE_DEPTH);
        station_credit[s][1] <= 3'(QUEUE_DEPTH);
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (shard_rsp_valid[s]) begin
          station_write[s] <= {station_write[s][STATION_DEPTH-2:0], station_write[s][STATION_DEPTH-1]};
        end
        if (station_pop[s]) begin
          station_read[s] <= {station_read[s][STATION_DEPTH-2:0], station_read[s][STATION_DEPTH-1]};
        end
        station_count[s]    <= station_count[s] + {3'd0, shard_rsp_valid[s]} - {3'd0, station_pop[s]};
        station_reserved[s] <= station_reserved[s] + {3'd0, station_reserve[s]} - {3'd0, station_pop[s]};
        for (int l = 0; l < 2; l++) begin
          station_credit[s][l] <= station_credit[s][l] - {2'd0, station_to_lane[s][l]}
                                  + {2'd0, credit_return[s][l]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < STATION_DEPTH; e++) begin
        if (shard_rsp_valid[s] && station_write[s][e]) begin
          station_data[s][e] <= station_entry[s];
        end
      end
    end
  end

  // ==========================================================================
  // R2 result queues, one per lane and shard
  // ==========================================================================

  // Entry layout: tag [70:64], result [63:0].
  logic [70:0]            queue_data  [2][4][QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_write [2][4];
  logic [QUEUE_DEPTH-1:0] queue_read  [2][4];
  logic [2:0]             queue_count [2][4];
  logic [3:0]             queue_valid [2];
  logic [3:0]             queue_pop   [2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int l = 0; l < 2; l++) begin
        for (int s = 0; s < 4; s++) begin
          queue_write[l][s] <= QUEUE_DEPTH'(1);
          queue_read[l][s]  <= QUEUE_DEPTH'(1);
          queue_count[l][s] <= 3'd0;
        end
      end
      for (int s = 0; s < 4; s++) begin
        credit_return[s] <= 2'd0;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        for (int s = 0; s < 4; s++) begin
          if (station_to_lane[s][l]) begin
            queue_write[l][s] <= {queue_write[l][s][QUEUE_DEPTH-2:0], queue_write[l][s][QUEUE_DEPTH-1]};
          end
          if (queue_pop[l][s]) begin
            queue_read[l][s] <= {queue_read[l][s][QUEUE_DEPTH-2:0], queue_read[l][s][QUEUE_DEPTH-1]};
          end
          queue_count[l][s]   <= queue_count[l][s] + {2'd0, station_to_lane[s][l]} - {2'd0, queue_pop[l][s]};
          credit_return[s][l] <= queue_pop[l][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 4; s++) begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          if (station_to_lane[s][l] && queue_write[l][s][e]) begin
            queue_data[l][s][e] <= station_head[s][70:0];
          end
        end
      end
    end
  end

  // ==========================================================================
  // R3 lane arbiters into the reorder buffers
  // ==========================================================================

  logic [3:0]  last_grant [2];
  logic [3:0]  grant      [2];
  logic [7:0]  request_pair;
  logic [7:0]  grant_pair;
  logic [70:0] lane_head  [2];

  // Round robin starting after the last queue served
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 4; s++) begin
        queue_valid[l][s] = queue_count[l][s] != 3'd0;
      end

      request_pair = {queue_valid[l], queue_valid[l]};
      grant_pair   = '0;
      for (int k = 7; k >= 0; k--) begin
        for (int s = 0; s < 4; s++) begin
          if (last_grant[l][s] && k > s && k <= s + 4 && request_pair[k]) begin
            grant_pair = 8'b1 << k;
          end
        end
      end
      grant[l]     = grant_pair[7:4] | grant_pair[3:0];
      queue_pop[l] = grant[l];

      lane_head[l] = '0;
      for (int s = 0; s < 4; s++) begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          lane_head[l] = lane_head[l] | ({71{grant[l][s] && queue_read[l][s][e]}} & queue_data[l][s][e]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_grant[0] <= 4'b1000;
      last_grant[1] <= 4'b1000;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (queue_valid[l] != 4'd0) begin
          last_grant[l] <= grant[l];
        end
      end
    end
  end

  // ==========================================================================
  // R4 reorder-buffer write registers
  // ==========================================================================

  // The arbiter and its 16:1 select end here, so the SRAM write and the
  // done bit of the reorder buffer are driven from flops.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      net_write_valid  <= 1'b0;
      host_write_valid <= 1'b0;
    end else begin
      net_write_valid  <= queue_valid[0] != 4'd0;
      host_write_valid <= queue_valid[1] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_valid[0] != 4'd0) begin
      net_write_tag  <= lane_head[0][70:64];
      net_write_data <= lane_head[0][63:0];
    end
    if (queue_valid[1] != 4'd0) begin
      host_write_tag  <= lane_head[1][70:64];
      host_write_data <= lane_head[1][63:0];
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
      for (int s = 0; s < 4; s++) begin
        assert (!(shard_rsp_valid[s] && station_count[s] == station_reserved[s]));
        assert (!(station_reserve[s] && station_reserved[s] == 4'(STATION_DEPTH)));
        for (int l = 0; l < 2; l++) begin
          assert (!(station_to_lane[s][l] && queue_count[l][s] == 3'(QUEUE_DEPTH)));
          assert (!(credit_return[s][l] && station_credit[s][l] == 3'(QUEUE_DEPTH)));
        end
      end
      for (int l = 0; l < 2; l++) begin
        assert ((queue_valid[l] == 4'd0) || ((grant[l] & queue_valid[l]) == grant[l] && grant[l] != 4'd0));
      end
    end
  end

endmodule
