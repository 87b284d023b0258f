// ============================================================================
// ctu_request_xbar.sv  Request crossbar queues and arbiters
// ============================================================================

module ctu_request_xbar #(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic              clk,
  input  logic              core_reset,

  input  logic [3:0]        net_launch_valid,
  input  logic [194:0]      net_launch_data,
  output logic [3:0]        net_credit_return,

  input  logic [3:0]        host_launch_valid,
  input  logic [194:0]      host_launch_data,
  output logic [3:0]        host_credit_return,

  input  logic [3:0]        station_free,
  output logic [3:0]        station_reserve,

  input  logic [3:0]        shard_req_ready,
  output logic [3:0]        shard_req_valid,
  output logic [3:0][194:0] shard_req_data,

  output logic [3:0]        request_wake
);

  // ==========================================================================
  // X1 queues, one per shard and lane
  // ==========================================================================

  // Lane index 0 is the network lane and 1 the host lane. Queue pointers are
  // one-hot so that the head select maps to an AND-OR tree.
  logic [194:0]             queue_data  [4][2][QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_write [4][2];
  logic [QUEUE_DEPTH-1:0]   queue_read  [4][2];
  logic [2:0]               queue_count [4][2];

  logic [1:0]               push        [4];
  logic [1:0]               pop         [4];
  logic [194:0]             lane_data   [2];

  assign lane_data[0] = net_launch_data;
  assign lane_data[1] = host_launch_data;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      push[s] = {host_launch_valid[s], net_launch_valid[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 2; l++) begin
          queue_write[s][l] <= QUEUE_DEPTH'(1);
          queue_read[s][l]  <= QUEUE_DEPTH'(1);
          queue_count[s][l] <= 3'd0;
        end
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 2; l++) begin
          if (push[s][l]) begin
            queue_write[s][l] <= {queue_write[s][l][QUEUE_DEPTH-2:0], queue_write[s][l][QUEUE_DEPTH-1]};
          end
          if (pop[s][l]) begin
            queue_read[s][l] <= {queue_read[s][l][QUEUE_DEPTH-2:0], queue_read[s][l][QUEUE_DEPTH-1]};
          end
          queue_count[s][l] <= queue_count[s][l] + {2'd0, push[s][l]} - {2'd0, pop[s][l]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 2; l++) begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          if (push[s][l] && queue_write[s][l][e]) begin
            queue_data[s][l][e] <= lane_data[l];
          end
        end
      end
    end
  end

  // ==========================================================================
  // X2 arbiter and launch register
  // ==========================================================================

  // The grant and the head's entry selects are registered from the next
  // state of the counts, the pointers and the turn, so that the launch
  // register's 195-bit select starts at flops. Decoded from the counts in
  // the same cycle, they were the top's worst setup paths at global route.
  // Each select is kept in one copy per group of 39 data bits, since one
  // register driving all 195 AND gates set the top's worst path through a
  // chain of five buffers. Synthesis keeps registers named *_copy apart.
  localparam int SELECT_COPIES = 5;
  localparam int GROUP_BITS    = 39;

  logic [1:0]             head_valid  [4];
  logic [3:0]             favour_host;
  logic [3:0]             grant_host;
  logic [3:0]             issue;
  logic [194:0]           head_data   [4];
  logic [QUEUE_DEPTH-1:0] head_select [4][2][SELECT_COPIES];

  logic [2:0]             next_count  [4][2];
  logic [QUEUE_DEPTH-1:0] next_read   [4][2];
  logic [1:0]             next_valid  [4];
  logic [3:0]             next_favour;
  logic [3:0]             next_grant;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      // The shard's registered ready of this cycle covers a request in the next.
      issue[s] = (head_valid[s] != 2'd0) && station_free[s] && shard_req_ready[s];

      pop[s][0] = issue[s] && !grant_host[s];
      pop[s][1] = issue[s] && grant_host[s];

      head_data[s] = '0;
      for (int c = 0; c < SELECT_COPIES; c++) begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          head_data[s][c*GROUP_BITS +: GROUP_BITS] = head_data[s][c*GROUP_BITS +: GROUP_BITS]
            | ({GROUP_BITS{head_select[s][0][c][e]}} & queue_data[s][0][e][c*GROUP_BITS +: GROUP_BITS])
            | ({GROUP_BITS{head_select[s][1][c][e]}} & queue_data[s][1][e][c*GROUP_BITS +: GROUP_BITS]);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 2; l++) begin
        next_count[s][l] = queue_count[s][l] + {2'd0, push[s][l]} - {2'd0, pop[s][l]};
        next_read[s][l]  = pop[s][l] ? {queue_read[s][l][QUEUE_DEPTH-2:0], queue_read[s][l][QUEUE_DEPTH-1]}
                                     : queue_read[s][l];
        next_valid[s][l] = next_count[s][l] != 3'd0;
      end
      next_favour[s] = issue[s] ? !grant_host[s] : favour_host[s];
      next_grant[s]  = next_valid[s][1] && (!next_valid[s][0] || next_favour[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 0; s < 4; s++) begin
        head_valid[s] <= 2'd0;
        grant_host[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        head_valid[s] <= next_valid[s];
        grant_host[s] <= next_grant[s];
      end
    end
  end

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    logic [8*QUEUE_DEPTH-1:0] select_copy;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        for (int s = 0; s < 4; s++) begin
          select_copy[2*s*QUEUE_DEPTH +: QUEUE_DEPTH]     <= QUEUE_DEPTH'(1);
          select_copy[(2*s+1)*QUEUE_DEPTH +: QUEUE_DEPTH] <= '0;
        end
      end else begin
        for (int s = 0; s < 4; s++) begin
          select_copy[2*s*QUEUE_DEPTH +: QUEUE_DEPTH]     <= next_read[s][0] & {QUEUE_DEPTH{!next_grant[s]}};
          select_copy[(2*s+1)*QUEUE_DEPTH +: QUEUE_DEPTH] <= next_read[s][1] & {QUEUE_DEPTH{next_grant[s]}};
        end
      end
    end

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        head_select[s][0][c] = select_copy[2*s*QUEUE_DEPTH +: QUEUE_DEPTH];
        head_select[s][1][c] = select_copy[(2*s+1)*QUEUE_DEPTH +: QUEUE_DEPTH];
      end
    end
  end

  assign station_reserve = issue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      favour_host        <= 4'd0;
      shard_req_valid    <= 4'd0;
      net_credit_return  <= 4'd0;
      host_credit_return <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        favour_host[s] <= next_favour[s];
        net_credit_return[s]  <= pop[s][0];
        host_credit_return[s] <= pop[s][1];
      end
      shard_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (issue[s]) begin
        shard_req_data[s] <= head_data[s];
      end
    end
  end

  // ==========================================================================
  // Root gate wake
  // ==========================================================================

  // The gate enable register adds one cycle. A queued request opens the gate
  // for the edge at which the shard takes it, and the launch register keeps
  // it open for one more edge, after which the shard's busy holds it.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request_wake[s] = (head_valid[s] != 2'd0) || shard_req_valid[s];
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
        for (int l = 0; l < 2; l++) begin
          assert (!(push[s][l] && queue_count[s][l] == 3'(QUEUE_DEPTH)));
          assert (head_valid[s][l] == (queue_count[s][l] != 3'd0));
          for (int c = 0; c < SELECT_COPIES; c++) begin
            assert (head_select[s][l][c] == (queue_read[s][l] & {QUEUE_DEPTH{grant_host[s] == (l == 1)}}));
          end
        end
        assert (grant_host[s] == (head_valid[s][1] && (!head_valid[s][0] || favour_host[s])));
      end
    end
  end

endmodule
