// ============================================================================
// ctu_reorder_buffer.sv  Lane reorder buffer and result port
// ============================================================================

module ctu_reorder_buffer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_port_enable,
  input  logic        core_ready,

  input  logic        allocate,
  input  logic [6:0]  allocate_tag,

  input  logic        write_valid,
  input  logic [6:0]  write_tag,
  input  logic [63:0] write_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,

  output logic        result_transferred
);

  // ==========================================================================
  // Result memory and done bits
  // ==========================================================================

  logic [127:0] done;
  logic [6:0]   head;
  logic         read_issue;
  logic [63:0]  read_data;

  ctu_sram_1r1w_128x64 u_sram (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (head),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_tag),
    .write_data    (write_data)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done <= '0;
    end else begin
      for (int e = 0; e < 128; e++) begin
        if (write_valid && write_tag == 7'(e)) begin
          done[e] <= 1'b1;
        end else if (read_issue && head == 7'(e)) begin
          done[e] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // E1 head read
  // ==========================================================================

  // The read is issued only when the output buffer has room for it even if
  // nothing is transferred in this cycle. The read therefore depends on
  // registered state alone and never on rsp_ready, which arrives late.
  localparam int OUT_DEPTH = 3;

  logic                 read_pending;
  logic [OUT_DEPTH-1:0] out_valid;
  logic [1:0]           out_count;
  logic                 transfer;

  always_comb begin
    out_count = 2'd0;
    for (int e = 0; e < OUT_DEPTH; e++) begin
      out_count = out_count + {1'b0, out_valid[e]};
    end
  end

  assign read_issue = done[head] && ({1'b0, out_count} + {2'd0, read_pending} < 3'(OUT_DEPTH));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head         <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      if (read_issue) begin
        head <= head + 7'd1;
      end
      read_pending <= read_issue;
    end
  end

  // ==========================================================================
  // E2 output buffer
  // ==========================================================================

  // Three entries keep one read issued per cycle while the port transfers
  // one result per cycle, although the issue does not count this cycle's
  // transfer. Pointers are one-hot, and the port is driven through the
  // read-pointer select.
  logic [63:0]          out_data  [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] out_write;
  logic [OUT_DEPTH-1:0] out_read;

  always_comb begin
    rsp_data = '0;
    for (int e = 0; e < OUT_DEPTH; e++) begin
      rsp_data = rsp_data | ({64{out_read[e]}} & out_data[e]);
    end
  end

  assign rsp_valid = (out_valid != '0) & core_port_enable & core_ready;
  assign transfer  = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid          <= '0;
      out_write          <= OUT_DEPTH'(1);
      out_read           <= OUT_DEPTH'(1);
      result_transferred <= 1'b0;
    end else begin
      for (int e = 0; e < OUT_DEPTH; e++) begin
        if (read_pending && out_write[e]) begin
          out_valid[e] <= 1'b1;
        end else if (transfer && out_read[e]) begin
          out_valid[e] <= 1'b0;
        end
      end
      if (read_pending) begin
        out_write <= {out_write[OUT_DEPTH-2:0], out_write[OUT_DEPTH-1]};
      end
      if (transfer) begin
        out_read <= {out_read[OUT_DEPTH-2:0], out_read[OUT_DEPTH-1]};
      end
      result_transferred <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < OUT_DEPTH; e++) begin
      if (read_pending && out_write[e]) begin
        out_data[e] <= read_data;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [7:0] allocated;
  logic [6:0] write_offset;

  assign write_offset = write_tag - head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      allocated <= 8'd0;
    end else begin
      allocated <= allocated + {7'd0, allocate} - {7'd0, read_issue};
    end
  end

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
      assert (!(allocate && allocated == 8'd128));
      assert (!(allocate && allocate_tag != head + allocated[6:0]));
      assert (!(allocate && done[allocate_tag]));
      assert (!(write_valid && done[write_tag]));
      assert (!(write_valid && {1'b0, write_offset} >= allocated));
      assert (!(read_pending && (out_valid & out_write) != '0));
    end
  end

endmodule
