// ============================================================================
// ctu_lane_ingress.sv  Lane port, canonical key, hash and launch
// ============================================================================

module ctu_lane_ingress #(
  parameter int QUEUE_DEPTH = 5,
  parameter int ROB_DEPTH   = 128
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_port_enable,
  input  logic         core_ready,
  input  logic         lane_enable,
  input  logic         lane,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [175:0] req_data,

  output logic         accepted,
  input  logic         result_transferred,

  output logic         allocate,
  output logic [6:0]   allocate_tag,

  input  logic [3:0]   credit_return,
  output logic [3:0]   launch_valid,
  output logic [194:0] launch_data
);

  // ==========================================================================
  // Hash masks
  // ==========================================================================

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INITIAL    = 32'hFFFF_FFFF;

  typedef logic [11:0][119:0] hash_masks_t;

  // CRC register after shifting in key bits 119 down to 0
  function automatic logic [31:0] crc_of(input logic [31:0] initial_value, input logic [119:0] key);
    logic [31:0] crc;
    logic        feedback;
    crc = initial_value;
    for (int k = 119; k >= 0; k--) begin
      feedback = crc[31] ^ key[k];
      crc      = {crc[30:0], 1'b0} ^ ({32{feedback}} & CRC_POLYNOMIAL);
    end
    return crc;
  endfunction

  // The CRC is linear in the key, so line bit i is the XOR of the key bits
  // in HASH_MASK[i] with HASH_CONSTANT[i], the CRC of the all-zero key.
  function automatic hash_masks_t hash_masks();
    hash_masks_t masks;
    logic [31:0] column;
    for (int j = 0; j < 120; j++) begin
      column = crc_of(32'd0, 120'd1 << j);
      for (int i = 0; i < 12; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam hash_masks_t HASH_MASK     = hash_masks();
  localparam logic [11:0] HASH_CONSTANT = 12'(crc_of(CRC_INITIAL, 120'd0));

  // ==========================================================================
  // I1 port and holding registers
  // ==========================================================================

  // Each req_data pin drives only the port register, whose enable comes
  // from registered state, and req_valid drives only the valid flops. This
  // keeps the input paths short enough for their 375 ps budget. The older
  // of two entries waits in the holding register, which I2 reads first.
  logic         ready_register;
  logic         port_open;
  logic         take;

  logic         port_valid;
  logic [175:0] port_data;
  logic         hold_valid;
  logic [175:0] hold_data;
  logic         head_valid;
  logic [175:0] head_data;
  logic         port_keep;
  logic         hold_load;
  logic         pop;
  logic         i2_load;

  assign port_open = core_port_enable & core_ready & lane_enable;
  assign req_ready = ready_register & port_open;
  assign take      = req_valid & req_ready;

  // The head reads the holding register unless only the port is valid, so
  // that idle port data never reaches the hash logic.
  assign head_valid = hold_valid || port_valid;
  assign head_data  = (port_valid && !hold_valid) ? port_data : hold_data;
  assign pop        = head_valid && i2_load;

  assign port_keep  = hold_valid && port_valid && !pop;
  assign hold_load  = port_valid && (hold_valid == pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      hold_valid <= 1'b0;
      accepted   <= 1'b0;
    end else begin
      port_valid <= port_keep || take;
      hold_valid <= hold_valid ? (!pop || port_valid) : (port_valid && !pop);
      accepted   <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_keep) begin
      port_data <= req_data;
    end
    if (hold_load) begin
      hold_data <= port_data;
    end
  end

  // ==========================================================================
  // I2 canonical order and hash
  // ==========================================================================

  // Both endpoint orders are hashed in parallel with the comparison, and the
  // comparison only selects between the two finished line numbers. This
  // keeps the comparator and the XOR trees side by side in one cycle.
  logic [119:0] reverse_key;
  logic         reverse;
  logic [11:0]  common_line;
  logic [11:0]  forward_line;
  logic [11:0]  reverse_line;

  // Destination endpoint below source endpoint, each as {addr, port}
  assign reverse = {head_data[63:32], head_data[95:80]} < {head_data[31:0], head_data[79:64]};

  assign reverse_key = {head_data[119:96], head_data[79:64], head_data[95:80], head_data[31:0], head_data[63:32]};

  // Zone and proto lie in both orders at the same bits, so their term is shared
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      common_line[i]  = ^(head_data[119:96] & HASH_MASK[i][119:96]) ^ HASH_CONSTANT[i];
      forward_line[i] = ^(head_data[95:0] & HASH_MASK[i][95:0]) ^ common_line[i];
      reverse_line[i] = ^(reverse_key[95:0] & HASH_MASK[i][95:0]) ^ common_line[i];
    end
  end

  logic         i2_valid;
  logic [119:0] i2_key;
  logic [55:0]  i2_fields;
  logic         i2_direction;
  logic [9:0]   i2_line_index;
  logic [3:0]   i2_target;

  logic         launch;

  assign i2_load = !i2_valid || launch;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      i2_valid <= 1'b0;
    end else if (i2_load) begin
      i2_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (i2_load && head_valid) begin
      i2_key        <= reverse ? reverse_key : head_data[119:0];
      i2_fields     <= head_data[175:120];
      i2_direction  <= reverse;
      i2_line_index <= reverse ? reverse_line[11:2] : forward_line[11:2];
      i2_target     <= reverse ? 4'b0001 << reverse_line[1:0] : 4'b0001 << forward_line[1:0];
    end
  end

  // ==========================================================================
  // I3 tag, credit check and launch register
  // ==========================================================================

  logic [2:0]   credit           [4];
  logic [3:0]   credit_available;
  logic [6:0]   tail_tag;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_available[s] = credit[s] != 3'd0;
    end
  end

  assign launch = i2_valid && ((i2_target & credit_available) != 4'd0);

  // Queue credits per shard
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 0; s < 4; s++) begin
        credit[s] <= 3'(QUEUE_DEPTH);
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        credit[s] <= credit[s] - {2'd0, launch & i2_target[s]} + {2'd0, credit_return[s]};
      end
    end
  end

  // Reorder-buffer tags in acceptance order
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail_tag <= 7'd0;
    end else if (launch) begin
      tail_tag <= tail_tag + 7'd1;
    end
  end

  assign allocate     = launch;
  assign allocate_tag = tail_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      launch_valid <= 4'd0;
    end else begin
      launch_valid <= launch ? i2_target : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      launch_data <= {lane, tail_tag, i2_direction, i2_line_index, i2_fields, i2_key};
    end
  end

  // ==========================================================================
  // Port ready
  // ==========================================================================

  // Ready comes from registered state only, so the port inputs reach flops
  // through one or two gates. It assumes that a request is taken whenever
  // ready is high, and the second entry absorbs the one request that can
  // arrive after the stage stops.
  logic [1:0]   i1_occupancy_next;
  logic [7:0]   outstanding;
  logic [7:0]   outstanding_next;

  assign i1_occupancy_next = {1'b0, hold_valid} + {1'b0, port_valid} + {1'b0, ready_register}
                             - {1'b0, pop};

  // Accepted requests not yet returned, counted from the registered take
  assign outstanding_next = outstanding + {7'd0, accepted} + {7'd0, ready_register}
                            - {7'd0, result_transferred};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_register <= 1'b0;
      outstanding    <= 8'd0;
    end else begin
      ready_register <= (i1_occupancy_next <= 2'd1) && lane_enable && core_ready
                        && (outstanding_next < 8'(ROB_DEPTH));
      outstanding    <= outstanding + {7'd0, accepted} - {7'd0, result_transferred};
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

  // I1 entry order
  // Each entry carries the count of requests taken before it, and I2 must
  // take them in that order with none lost or repeated.
  logic [1:0]  check_taken;
  logic [1:0]  check_popped;
  logic [1:0]  check_port_order;
  logic [1:0]  check_hold_order;
  logic [1:0]  check_head_order;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_taken  <= 2'd0;
      check_popped <= 2'd0;
    end else begin
      check_taken  <= check_taken + {1'b0, take};
      check_popped <= check_popped + {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!port_keep) begin
      check_port_order <= check_taken;
    end
    if (hold_load) begin
      check_hold_order <= check_port_order;
    end
  end

  assign check_head_order = hold_valid ? check_hold_order : check_port_order;

  always_ff @(posedge clk) begin
    if (!core_reset && check_armed == 16'hA5C3) begin
      assert (!(take && port_keep));
      assert (!(pop && check_head_order != check_popped));
      assert (!(take && outstanding + {7'd0, accepted} >= 8'(ROB_DEPTH)));
      for (int s = 0; s < 4; s++) begin
        assert (!(credit_return[s] && credit[s] == 3'(QUEUE_DEPTH) && !(launch && i2_target[s])));
      end
    end
  end

endmodule
