// ============================================================================
// ctu_clock_reset.sv  Clock root gates, divider and reset distribution
// ============================================================================

module ctu_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,
  input  logic [3:0] shard_request_wake,
  input  logic [3:0] shard_register_wake,
  input  logic [3:0] shard_busy,
  output logic       axi_clk,
  output logic [3:0] shard_clk,
  output logic [3:0] shard_rst_n,
  output logic       core_reset,
  output logic       core_port_enable,
  output logic       core_ready,
  output logic       axi_reset,
  output logic       axi_port_enable,
  output logic       axi_phase
);

  localparam int HOLD_CYCLES = 6;

  // ==========================================================================
  // Reset synchronizers and distribution
  // ==========================================================================

  logic core_sync_n;
  logic axi_sync_n;
  logic core_reset_q;
  logic axi_reset_q;

  ctu_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  ctu_sync u_axi_sync (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (axi_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_q <= !core_sync_n;
  end

  // The AXI reset is sampled on axi_clk, so the slave's readies change only
  // at axi_clk edges, where the s_axi_ port budgets are counted.
  always_ff @(posedge axi_clk) begin
    axi_reset_q <= !axi_sync_n;
  end

  assign core_reset = core_reset_q;
  assign axi_reset  = axi_reset_q;

  // The synchronizer output closes the ports one edge ahead of the
  // distributed reset.
  assign core_port_enable = core_sync_n & !core_reset_q;
  assign axi_port_enable  = axi_sync_n & !axi_reset_q;

  // ==========================================================================
  // AXI clock divider
  // ==========================================================================

  logic divider_phase;

  // Only a reset of both domains touches the divider, so either domain alone
  // keeps axi_clk and its phase. While both are held the gate passes every
  // pulse, so the AXI flops see their reset.
  always_ff @(posedge clk) begin
    if (core_reset_q && axi_reset_q) begin
      divider_phase <= 1'b1;
    end else begin
      divider_phase <= !divider_phase;
    end
  end

  assign axi_phase = divider_phase;

  ctu_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (divider_phase),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // ==========================================================================
  // Shard resets and gate enables
  // ==========================================================================

  logic [3:0]       shard_enable;
  logic [3:0]       shard_hold;
  logic [3:0][2:0]  release_count;

  // Shard reset registers
  // One register per shard, placed under its shard. The four have the same
  // input, so each block carries keep to stop synthesis merging them.
  logic [3:0] shard_reset_n_q;

  (* keep *)
  always_ff @(posedge clk) begin
    shard_reset_n_q[0] <= !core_reset_q;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    shard_reset_n_q[1] <= !core_reset_q;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    shard_reset_n_q[2] <= !core_reset_q;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    shard_reset_n_q[3] <= !core_reset_q;
  end

  assign shard_rst_n = shard_reset_n_q;

  // Reset release hold
  // The gate stays open for HOLD_CYCLES edges after the shard's reset
  // register releases, so the shard samples the release and raises busy for
  // its sweep before busy alone keeps the gate open.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!shard_reset_n_q[s]) begin
        release_count[s] <= 3'd0;
      end else if (release_count[s] != 3'(HOLD_CYCLES)) begin
        release_count[s] <= release_count[s] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      shard_hold[s] = !shard_reset_n_q[s] || release_count[s] != 3'(HOLD_CYCLES);
    end
  end

  // Gate enable registers
  // They reset to 1, so a shard in reset keeps getting edges even when
  // nothing else asks for them.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (core_reset_q) begin
        shard_enable[s] <= 1'b1;
      end else begin
        shard_enable[s] <= shard_request_wake[s]
                         | shard_register_wake[s]
                         | shard_busy[s]
                         | shard_hold[s];
      end
    end
  end

  ctu_clock_gate u_shard_gate0 (
    .clk         (clk),
    .enable      (shard_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (shard_clk[0])
  );

  ctu_clock_gate u_shard_gate1 (
    .clk         (clk),
    .enable      (shard_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (shard_clk[1])
  );

  ctu_clock_gate u_shard_gate2 (
    .clk         (clk),
    .enable      (shard_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (shard_clk[2])
  );

  ctu_clock_gate u_shard_gate3 (
    .clk         (clk),
    .enable      (shard_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (shard_clk[3])
  );

  // ==========================================================================
  // Sweep tracking
  // ==========================================================================

  logic [3:0] busy_seen;
  logic [3:0] sweep_done;
  logic       ready_q;

  // Busy comes from a shard register behind its gate. It is high through
  // the shard's reset and its sweep, so after the core reset a fall of busy
  // that follows a high marks the end of the sweep. No request can reach a
  // shard before core_ready, so busy reflects only the reset and the sweep.
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      busy_seen  <= 4'b0000;
      sweep_done <= 4'b0000;
      ready_q    <= 1'b0;
    end else begin
      busy_seen  <= busy_seen | shard_busy;
      sweep_done <= sweep_done | (busy_seen & ~shard_busy);
      ready_q    <= &sweep_done;
    end
  end

  assign core_ready = ready_q;

endmodule
