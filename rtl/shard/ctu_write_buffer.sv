// ============================================================================
// ctu_write_buffer.sv  Per-bank write-back buffer
// ============================================================================

module ctu_write_buffer #(
  parameter int WB_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [1:0]            lookup_bank,
  input  logic [7:0]            lookup_row,
  output logic                  lookup_hit,
  output logic [255:0]          lookup_line,
  input  logic                  write_valid,
  input  logic [1:0]            write_bank,
  input  logic [7:0]            write_row,
  input  logic [255:0]          write_line,
  input  logic                  next_valid,
  input  logic [1:0]            next_bank,
  input  logic [7:0]            next_row,
  input  logic                  write_store,
  output logic                  write_match,
  output logic [3:0]            line_match_bank,
  output logic [3:0]            line_match_bank_next,
  output logic                  write_group_full,
  input  logic [3:0]            bank_idle,
  output logic [3:0]            drain_valid,
  output logic [3:0][7:0]       drain_row,
  output logic [3:0][255:0]     drain_line,
  output logic                  occupied_next
);

  localparam int GROUP = WB_DEPTH / 4;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic         entry_valid [4][GROUP];
  logic [7:0]   entry_row   [4][GROUP];
  logic [255:0] entry_line  [4][GROUP];

  // ==========================================================================
  // Lookup for the read after its edge
  // ==========================================================================

  always_comb begin
    lookup_hit  = 1'b0;
    lookup_line = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < GROUP; s++) begin
        if (entry_valid[b][s] && lookup_bank == b[1:0] && entry_row[b][s] == lookup_row) begin
          lookup_hit  = 1'b1;
          lookup_line = lookup_line | entry_line[b][s];
        end
      end
    end
  end

  // ==========================================================================
  // Write match and slot choice
  // ==========================================================================

  // The match of each write is compared one cycle ahead against the entries
  // as they will be after the edge, so the bank scheduler starts from flops.
  // line_match_bank is that match for each bank without the write's valid:
  // an entry of the bank holds the line that S5 carries, whether S5 writes
  // it or not, so it comes from flops alone.
  logic next_match_slot  [4][GROUP];
  logic write_match_slot [4][GROUP];
  logic allocate_slot    [4][GROUP];

  always_comb begin
    write_match      = 1'b0;
    write_group_full = 1'b1;
    for (int b = 0; b < 4; b++) begin
      line_match_bank[b] = 1'b0;
      for (int s = 0; s < GROUP; s++) begin
        write_match_slot[b][s] = write_valid && next_match_slot[b][s];
        write_match            = write_match || write_match_slot[b][s];
        line_match_bank[b]     = line_match_bank[b] || next_match_slot[b][s];
        if (write_bank == b[1:0] && !entry_valid[b][s])
          write_group_full = 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic taken;
      taken = 1'b0;
      for (int s = 0; s < GROUP; s++) begin
        allocate_slot[b][s] = 1'b0;
        if (write_store && !write_match && write_bank == b[1:0] && !entry_valid[b][s] && !taken) begin
          allocate_slot[b][s] = 1'b1;
          taken               = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Drain on idle banks
  // ==========================================================================

  // An entry that takes a merge in this cycle stays, so its new data is not
  // lost to a drain of the old data. The choice leaves out the write's
  // valid: an entry that holds S5's line stays whether S5 writes it or not,
  // so the drain line comes from flops alone. A drain can then wait one
  // cycle behind a request to its line that does not write; the write's
  // valid had reached the 256 bits of each bank's write data through this
  // choice, the worst path of run 22's global route. The match does take
  // S4's valid, itself a flop, because S4's request register keeps the last
  // line when the pipeline empties and would hold that line's entry back
  // for good.
  //
  // Row and line name the entry that drains if its bank is idle, and leave
  // the idle flag out. The idle flag depends on the read in S1, and on the
  // 256-bit write data it set the shard's slowest paths.
  //
  // The choice is registered from the entries' next state, so that each
  // bank's drain select starts at flops. Decoded from the entries in the
  // same cycle, it reached the write data through a tree of buffers and
  // set the worst paths of run 23's routed shard. Each choice is kept in
  // one copy per 64 bits of the line. Synthesis keeps registers named
  // *_copy apart.
  localparam int DRAIN_COPIES = 4;
  localparam int DRAIN_BITS   = 64;

  logic drain_pick      [4][GROUP];
  logic drain_pick_next [4][GROUP];
  logic drain_slot      [4][GROUP];
  logic drain_line_pick [DRAIN_COPIES][4][GROUP];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_valid[b] = 1'b0;
      drain_row[b]   = '0;
      for (int s = 0; s < GROUP; s++) begin
        drain_slot[b][s] = drain_pick[b][s] && bank_idle[b];
        drain_valid[b]   = drain_valid[b] || drain_slot[b][s];
        drain_row[b]     = drain_row[b] | ({8{drain_pick[b][s]}} & entry_row[b][s]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [255:0] line;
      line = '0;
      for (int c = 0; c < DRAIN_COPIES; c++) begin
        for (int s = 0; s < GROUP; s++) begin
          line[c*DRAIN_BITS +: DRAIN_BITS] = line[c*DRAIN_BITS +: DRAIN_BITS]
            | ({DRAIN_BITS{drain_line_pick[c][b][s]}} & entry_line[b][s][c*DRAIN_BITS +: DRAIN_BITS]);
        end
      end
      drain_line[b] = line;
    end
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================

  logic entry_valid_next [4][GROUP];
  logic match_slot_next  [4][GROUP];

  always_comb begin
    occupied_next = 1'b0;
    for (int b = 0; b < 4; b++) begin
      line_match_bank_next[b] = 1'b0;
      for (int s = 0; s < GROUP; s++) begin
        entry_valid_next[b][s] = (entry_valid[b][s] && !drain_slot[b][s]) || allocate_slot[b][s];
        occupied_next          = occupied_next || entry_valid_next[b][s];
        match_slot_next[b][s]  = next_valid && next_bank == b[1:0] && entry_valid_next[b][s] &&
                                 (allocate_slot[b][s] ? write_row : entry_row[b][s]) == next_row;
        line_match_bank_next[b] = line_match_bank_next[b] || match_slot_next[b][s];
      end
    end
  end

  // First valid entry of each bank that the next write does not match
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic taken;
      taken = 1'b0;
      for (int s = 0; s < GROUP; s++) begin
        drain_pick_next[b][s] = entry_valid_next[b][s] && !match_slot_next[b][s] && !taken;
        taken                 = taken || drain_pick_next[b][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < GROUP; s++) begin
        if (!reset_n) begin
          entry_valid[b][s] <= 1'b0;
          drain_pick[b][s]  <= 1'b0;
        end else begin
          entry_valid[b][s] <= entry_valid_next[b][s];
          drain_pick[b][s]  <= drain_pick_next[b][s];
        end
      end
    end
  end

  for (genvar c = 0; c < DRAIN_COPIES; c++) begin : g_drain
    logic [4*GROUP-1:0] pick_copy;

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < GROUP; s++) begin
          if (!reset_n)
            pick_copy[b*GROUP + s] <= 1'b0;
          else
            pick_copy[b*GROUP + s] <= drain_pick_next[b][s];
        end
      end
    end

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < GROUP; s++) begin
          drain_line_pick[c][b][s] = pick_copy[b*GROUP + s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < GROUP; s++) begin
        next_match_slot[b][s] <= match_slot_next[b][s];
        if (allocate_slot[b][s])
          entry_row[b][s] <= write_row;
        if (allocate_slot[b][s] || (write_store && write_match_slot[b][s]))
          entry_line[b][s] <= write_line;
      end
    end
  end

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

  // The registered drain choice against the choice decoded from the entries
  logic check_pick [4][GROUP];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic taken;
      taken = 1'b0;
      for (int s = 0; s < GROUP; s++) begin
        check_pick[b][s] = entry_valid[b][s] && !next_match_slot[b][s] && !taken;
        taken            = taken || check_pick[b][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && check_armed == 16'hA5C3) begin
      assert (WB_DEPTH == 4 || WB_DEPTH == 8 || WB_DEPTH == 12);
      assert (!(write_store && !write_valid));
      assert (!(write_store && !write_match && write_group_full));
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < GROUP; s++) begin
          assert (write_match_slot[b][s] == (write_valid && write_bank == b[1:0] &&
                                             entry_valid[b][s] && entry_row[b][s] == write_row));
          assert (drain_pick[b][s] == check_pick[b][s]);
          for (int c = 0; c < DRAIN_COPIES; c++) begin
            assert (drain_line_pick[c][b][s] == drain_pick[b][s]);
          end
          for (int t = s + 1; t < GROUP; t++) begin
            assert (!(entry_valid[b][s] && entry_valid[b][t] && entry_row[b][s] == entry_row[b][t]));
          end
        end
      end
    end
  end

endmodule
