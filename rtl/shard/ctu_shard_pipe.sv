// ============================================================================
// ctu_shard_pipe.sv  Shard read-modify-write pipeline
// ============================================================================

module ctu_shard_pipe #(
  parameter int WB_DEPTH = 8
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              req_valid,
  input  logic [194:0]      req_data,
  output logic              req_ready,
  output logic              rsp_valid,
  output logic [63:0]       rsp_data,
  output logic [6:0]        rsp_tag,
  output logic              rsp_lane,
  output logic              busy,
  output logic [3:0]        sram_enable,
  output logic [3:0]        sram_write,
  output logic [3:0][7:0]   sram_address,
  output logic [3:0][255:0] sram_write_data,
  input  logic [3:0][255:0] sram_read_data,
  output logic              event_request,
  output logic              event_hold,
  output logic              event_result,
  output logic [2:0]        event_status,
  output logic [15:0]       event_length
);

  typedef struct packed {
    logic         lane;
    logic [6:0]   tag;
    logic         direction;
    logic [9:0]   index;
    logic [1:0]   opcode;
    logic [29:0]  timestamp;
    logic [15:0]  length;
    logic [7:0]   flags;
    logic [119:0] key;
  } request_t;

  localparam logic [1:0] OPCODE_UPDATE = 2'd0;
  localparam logic [1:0] OPCODE_INSERT = 2'd1;
  localparam logic [1:0] OPCODE_DELETE = 2'd2;
  localparam logic [1:0] OPCODE_QUERY  = 2'd3;

  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_ACK = 4;

  logic hold;

  // ==========================================================================
  // Input skid
  // ==========================================================================

  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic [1:0] skid_count_after_pop;
  request_t   skid_head;
  request_t   skid_tail;
  logic       skid_pop;
  logic       skid_push;

  assign skid_pop             = !hold && skid_count != 2'd0;
  assign skid_push            = req_valid && (hold || skid_count != 2'd0);
  assign skid_count_after_pop = skid_count - {1'b0, skid_pop};
  assign skid_count_next      = skid_count_after_pop + {1'b0, skid_push};

  always_ff @(posedge clk) begin
    if (!reset_n)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  // The data registers load whenever a push would land in them, with or
  // without req_valid, so the input valid reaches only skid_count and not
  // the enables of 390 data flops. skid_count says which entries hold data.
  // With both entries held and S1 holding no push can land, and neither
  // entry loads.
  logic skid_take;

  assign skid_take = hold || skid_count != 2'd0;

  always_ff @(posedge clk) begin
    if (skid_pop)
      skid_head <= skid_tail;
    if (skid_take && skid_count_after_pop == 2'd0)
      skid_head <= request_t'(req_data);
    if (skid_take && skid_count_after_pop == 2'd1)
      skid_tail <= request_t'(req_data);
  end

  // ==========================================================================
  // Stage S1
  // ==========================================================================

  logic     s1_valid;
  logic     s1_valid_next;
  request_t s1_request;

  assign s1_valid_next = hold ? s1_valid : (skid_count != 2'd0 || req_valid);

  always_ff @(posedge clk) begin
    if (!reset_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s1_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!hold)
      s1_request <= (skid_count != 2'd0) ? skid_head : request_t'(req_data);
  end

  // ==========================================================================
  // Init sweep
  // ==========================================================================

  logic       sweep_active;
  logic       sweep_active_next;
  logic [7:0] sweep_row;
  logic       sweep_write;

  assign sweep_active_next = sweep_active && sweep_row != 8'hFF;
  assign sweep_write       = sweep_active && reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_row    <= 8'd0;
    end else if (sweep_active) begin
      sweep_active <= sweep_active_next;
      sweep_row    <= sweep_row + 8'd1;
    end
  end

  // ==========================================================================
  // Stage S4 and S5 registers
  // ==========================================================================

  logic         s4_valid;
  request_t     s4_request;
  logic         s5_valid;
  logic [255:0] s5_line;
  logic [2:0]   s5_status;
  logic         s5_write;
  logic         s5_inserted;
  logic [55:0]  s5_deleted_fields;
  logic         s5_direction;
  logic [9:0]   s5_index;
  logic [6:0]   s5_tag;
  logic         s5_lane;
  logic [15:0]  s5_length;

  // ==========================================================================
  // Bank scheduler
  // ==========================================================================

  logic                  write_valid;
  logic [1:0]            write_bank;
  logic [7:0]            write_row;
  logic [1:0]            read_bank;
  logic [7:0]            read_row;
  logic                  write_match;
  logic [3:0]            line_match_bank;
  logic [3:0]            line_match_bank_next;
  logic                  write_group_full;
  logic                  conflict;
  logic                  write_store;
  logic                  write_direct;
  logic                  read_go;
  logic [3:0]            bank_idle;
  logic [3:0]            drain_valid;
  logic [3:0][7:0]       drain_row;
  logic [3:0][255:0]     drain_line;
  logic                  buffer_occupied_next;
  logic [1:0]            lookup_bank;
  logic [7:0]            lookup_row;
  logic                  lookup_hit;
  logic [255:0]          lookup_line;

  assign write_valid = s5_valid && s5_write;
  assign write_bank  = s5_index[1:0];
  assign write_row   = s5_index[9:2];
  assign read_bank   = s1_request.index[1:0];
  assign read_row    = s1_request.index[9:2];

  // A write whose line already has an entry merges into it and needs no
  // bank. Otherwise a write that meets the read bank waits in the buffer,
  // and when that group is full it takes the bank and the read holds.
  assign conflict     = write_valid && !write_match && s1_valid && read_bank == write_bank;
  assign hold         = conflict && write_group_full;
  assign write_store  = write_valid && (write_match || (conflict && !write_group_full));
  assign write_direct = write_valid && !write_store;
  assign read_go      = s1_valid && !hold;

  // The read bank is taken in every case, by the read or on a hold by the
  // write, and a write bank is taken unless the write merges. Neither
  // depends on the hold, which keeps it off the drain and enable paths.
  logic [3:0] read_claim;
  logic [3:0] write_claim;
  logic [3:0] direct_claim;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_claim[b]   = s1_valid && read_bank == b[1:0];
      write_claim[b]  = write_valid && !write_match && write_bank == b[1:0];
      direct_claim[b] = write_claim[b] && (!read_claim[b] || write_group_full);
      bank_idle[b]    = !read_claim[b] && !write_claim[b];
    end
  end

  ctu_write_buffer #(
    .WB_DEPTH (WB_DEPTH)
  ) u_write_buffer (
    .clk              (clk),
    .reset_n          (reset_n),
    .lookup_bank      (lookup_bank),
    .lookup_row       (lookup_row),
    .lookup_hit       (lookup_hit),
    .lookup_line      (lookup_line),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_line       (s5_line),
    .next_valid       (s4_valid),
    .next_bank        (s4_request.index[1:0]),
    .next_row         (s4_request.index[9:2]),
    .write_store      (write_store),
    .write_match      (write_match),
    .line_match_bank  (line_match_bank),
    .line_match_bank_next (line_match_bank_next),
    .write_group_full (write_group_full),
    .bank_idle        (bank_idle),
    .drain_valid      (drain_valid),
    .drain_row        (drain_row),
    .drain_line       (drain_line),
    .occupied_next    (buffer_occupied_next)
  );

  // SRAM ports
  // The hold only chooses between read and write address on the read bank.
  //
  // Write data is S5's line when S5 writes this bank and the drain line
  // otherwise, so its select comes from flops next to each bank and never
  // waits for the read in S1. A bank with a write claim either writes S5's
  // line or reads, and only an idle bank drains. In the sweep nothing is
  // valid and the drain line is zero. s5_write_bank is set only with
  // S5's valid and write bits, so the select leaves the write's valid out
  // and takes the buffer's match from flops (line_match_bank): the valid
  // had reached the 256 bits of each bank's write data through the match
  // logic, the worst routed path of run 21. An assertion below holds the
  // implication.
  //
  // The select itself is registered from the next state of both flops, in
  // one copy per 64 bits of each bank's write data. Decoded from the match
  // flops in the cycle, it reached the 256 bits through a tree of buffers
  // and set the worst path of run 24's routed shard. Synthesis keeps
  // registers named *_copy apart.
  localparam int SELECT_COPIES = 4;
  localparam int SELECT_BITS   = 64;

  logic [3:0] s5_write_bank;
  logic [3:0] s5_write_bank_next;
  logic [3:0] write_data_select;
  logic [3:0] write_data_select_next;
  logic [3:0] data_select [SELECT_COPIES];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sram_enable[b] = sweep_write || read_claim[b] || write_claim[b] || drain_valid[b];
      sram_write[b]  = sweep_write || direct_claim[b] || drain_valid[b];

      if (read_claim[b])
        sram_address[b] = hold ? write_row : read_row;
      else if (write_claim[b])
        sram_address[b] = write_row;
      else if (drain_valid[b])
        sram_address[b] = drain_row[b];
      else
        sram_address[b] = sweep_row;

      write_data_select[b] = s5_write_bank[b] && !line_match_bank[b];
      sram_write_data[b]   = selected_data(b);
    end
  end

  function automatic logic [255:0] selected_data(int b);
    logic [255:0] drain;
    drain = drain_line[b];
    for (int c = 0; c < SELECT_COPIES; c++) begin
      selected_data[c*SELECT_BITS +: SELECT_BITS] = data_select[c][b] ? s5_line[c*SELECT_BITS +: SELECT_BITS]
                                                                      : drain[c*SELECT_BITS +: SELECT_BITS];
    end
  endfunction

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_data_select
    logic [3:0] select_copy;

    always_ff @(posedge clk) begin
      if (!reset_n)
        select_copy <= 4'd0;
      else
        select_copy <= write_data_select_next;
    end

    assign data_select[c] = select_copy;
  end

  // ==========================================================================
  // Stage S2
  // ==========================================================================

  logic       s2_valid;
  logic [3:0] s2_bank_select;
  request_t   s2_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid       <= 1'b0;
      s2_bank_select <= 4'd0;
    end else begin
      s2_valid       <= read_go;
      s2_bank_select <= {4{read_go}} & (4'd1 << read_bank);
    end
  end

  always_ff @(posedge clk) begin
    s2_request <= s1_request;
  end

  // The buffer is sampled in the cycle after the read edge, so an entry that
  // drains at the next edge is still seen.
  assign lookup_bank = s2_request.index[1:0];
  assign lookup_row  = s2_request.index[9:2];

  // ==========================================================================
  // Stage S3
  // ==========================================================================

  logic         s3_valid;
  request_t     s3_request;
  logic [255:0] s3_read_line;
  logic         s3_buffer_hit;
  logic [255:0] s3_buffer_line;
  logic [255:0] bank_read_line;

  // Banks 0 and 2 form one column and banks 1 and 3 the other, and each
  // column is combined on its own. Kept as nets, since synthesis otherwise
  // merges the four banks into three-way AND-OR cells, which in run 21's
  // layout, where each bank's two halves faced one channel, drew banks 1
  // and 3's read data over the SRAMs into the west channel. The floorplan
  // now puts every bank's low half at the west channel and its high half
  // at the east one, so each bit's four read data meet in one channel.
  (* keep *) logic [1:0][255:0] column_read_line;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      column_read_line[c] = (sram_read_data[c] & {256{s2_bank_select[c]}})
                          | (sram_read_data[c + 2] & {256{s2_bank_select[c + 2]}});
    end
  end

  assign bank_read_line = column_read_line[0] | column_read_line[1];

  always_ff @(posedge clk) begin
    if (!reset_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_request     <= s2_request;
    s3_read_line   <= bank_read_line;
    s3_buffer_hit  <= lookup_hit;
    s3_buffer_line <= lookup_line;
  end

  // ==========================================================================
  // Stage S4
  // ==========================================================================

  logic [255:0] s4_operand;
  logic         s4_operand_hit;
  logic         s4_loop;
  logic         s4_same_key_ahead;
  logic         s4_same_key_ahead_input;
  logic         s4_op_update;
  logic         s4_op_insert;
  logic         s4_op_delete;
  logic         s4_op_query;
  logic         s4_tcp;
  logic         s6_valid;
  logic [9:0]   s6_index;
  logic [255:0] s6_line;
  logic [255:0] operand;
  logic         operand_hit;
  logic         loop;
  logic         same_key_ahead;
  logic         same_key_ahead_input;

  ctu_forward u_forward (
    .request_index        (s3_request.index),
    .request_key          (s3_request.key),
    .read_line            (s3_read_line),
    .buffer_hit           (s3_buffer_hit),
    .buffer_line          (s3_buffer_line),
    .written_valid        (s6_valid),
    .written_index        (s6_index),
    .written_line         (s6_line),
    .updated_valid        (s5_valid),
    .updated_index        (s5_index),
    .updated_line         (s5_line),
    .ahead_valid          (s4_valid),
    .ahead_index          (s4_request.index),
    .ahead_key            (s4_request.key),
    .ahead_loop           (s4_loop),
    .ahead_operand        (s4_operand),
    .operand              (operand),
    .operand_hit          (operand_hit),
    .loop                 (loop),
    .same_key_ahead       (same_key_ahead),
    .same_key_ahead_input (same_key_ahead_input)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    s4_request              <= s3_request;
    s4_operand              <= operand;
    s4_operand_hit          <= operand_hit;
    s4_loop                 <= s3_valid && loop;
    s4_same_key_ahead       <= same_key_ahead;
    s4_same_key_ahead_input <= same_key_ahead_input;
    s4_op_update            <= s3_request.opcode == OPCODE_UPDATE;
    s4_op_insert            <= s3_request.opcode == OPCODE_INSERT;
    s4_op_delete            <= s3_request.opcode == OPCODE_DELETE;
    s4_op_query             <= s3_request.opcode == OPCODE_QUERY;
    s4_tcp                  <= s3_request.key[103:96] == 8'd6;
  end

  // ==========================================================================
  // Stage S5
  // ==========================================================================

  // One-cycle loop: a request on the line of the one ahead takes that
  // update's output, and its hit comes from keys compared in S4.
  logic         loop_hit;
  logic [255:0] update_line_in;
  logic         update_hit;
  logic [255:0] update_line_out;
  logic [2:0]   update_status;
  logic         update_write;
  logic         update_inserted;
  logic [55:0]  update_deleted_fields;
  logic [63:0]  result;

  assign loop_hit       = s5_line[0] && (s5_inserted ? s4_same_key_ahead : s4_same_key_ahead_input);
  assign update_line_in = s4_loop ? s5_line : s4_operand;
  assign update_hit     = s4_loop ? loop_hit : s4_operand_hit;

  ctu_update u_update (
    .op_update             (s4_op_update),
    .op_insert             (s4_op_insert),
    .op_delete             (s4_op_delete),
    .op_query              (s4_op_query),
    .hit                   (update_hit),
    .line_in               (update_line_in),
    .key                   (s4_request.key),
    .direction             (s4_request.direction),
    .tcp                   (s4_tcp),
    .flag_fin              (s4_request.flags[FLAG_FIN]),
    .flag_syn              (s4_request.flags[FLAG_SYN]),
    .flag_rst              (s4_request.flags[FLAG_RST]),
    .flag_ack              (s4_request.flags[FLAG_ACK]),
    .timestamp             (s4_request.timestamp),
    .length                (s4_request.length),
    .line_out              (update_line_out),
    .status                (update_status),
    .write                 (update_write),
    .inserted              (update_inserted),
    .deleted_fields        (update_deleted_fields),
    .result_status         (s5_status),
    .result_direction      (s5_direction),
    .result_line           (s5_line),
    .result_deleted_fields (s5_deleted_fields),
    .result_index          (s5_index),
    .result                (result)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  // Write select of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      s5_write_bank_next[b]     = s4_valid && update_write && s4_request.index[1:0] == b[1:0];
      write_data_select_next[b] = s5_write_bank_next[b] && !line_match_bank_next[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset_n)
        s5_write_bank[b] <= 1'b0;
      else
        s5_write_bank[b] <= s5_write_bank_next[b];
    end
  end

  always_ff @(posedge clk) begin
    s5_line           <= update_line_out;
    s5_status         <= update_status;
    s5_write          <= update_write;
    s5_inserted       <= update_inserted;
    s5_deleted_fields <= update_deleted_fields;
    s5_direction      <= s4_request.direction;
    s5_index          <= s4_request.index;
    s5_tag            <= s4_request.tag;
    s5_lane           <= s4_request.lane;
    s5_length         <= s4_request.length;
  end

  // ==========================================================================
  // Stage S6
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge clk) begin
    s6_index <= s5_index;
    s6_line  <= s5_line;
    rsp_data <= result;
    rsp_tag  <= s5_tag;
    rsp_lane <= s5_lane;
  end

  assign rsp_valid = s6_valid;

  // ==========================================================================
  // Ready and busy
  // ==========================================================================

  // A registered ready promises room for a request in this cycle and in the
  // next, with S1 held in both, so the skid must keep two free places while
  // a request may still arrive.
  logic ready_next;
  logic busy_next;

  assign ready_next = !sweep_active_next &&
                      (req_ready ? skid_count_next == 2'd0 : skid_count_next <= 2'd1);

  assign busy_next = sweep_active_next || skid_count_next != 2'd0 || s1_valid_next || read_go ||
                     s2_valid || s3_valid || s4_valid || s5_valid || buffer_occupied_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
      busy      <= 1'b1;
    end else begin
      req_ready <= ready_next;
      busy      <= busy_next;
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  assign event_request = reset_n && req_valid;
  assign event_hold    = hold;
  assign event_result  = s5_valid;
  assign event_status  = s5_status;
  assign event_length  = s5_length;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Check arming
  // A random power-up state breaks these invariants until the reset has
  // reached every block around this one, so the checks start only after the
  // reset has been seen for 14 edges in a row. The minimum reset of 16
  // cycles always arms them. A start with every flop at 1 looks like such a
  // history, so the history starts empty in simulation.
  logic [13:0] check_reset_history = '0;
  logic [15:0] check_armed;

  always_ff @(posedge clk) begin
    check_reset_history <= {check_reset_history[12:0], !reset_n};
  end

  always_ff @(posedge clk) begin
    if (&check_reset_history) begin
      check_armed <= 16'hA5C3;
    end else if (!reset_n) begin
      check_armed <= 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && check_armed == 16'hA5C3) begin
      assert (!(skid_push && skid_count == 2'd2));
      assert (!(read_go && write_direct && read_bank == write_bank));
      assert (!(req_valid && sweep_active));
      for (int b = 0; b < 4; b++) begin
        assert (!(drain_valid[b] && ((read_go && read_bank == b[1:0]) || (write_direct && write_bank == b[1:0]))));
        assert (!(s5_write_bank[b] && !(write_valid && write_bank == b[1:0])));
        assert (write_data_select[b] == write_claim[b]);
        for (int c = 0; c < SELECT_COPIES; c++) begin
          assert (data_select[c][b] == write_data_select[b]);
        end
        assert (!(sram_write[b] && sram_write_data[b] != ((s5_line & {256{direct_claim[b]}}) |
                                                          (drain_line[b] & {256{drain_valid[b]}}))));
      end
    end
  end

endmodule
