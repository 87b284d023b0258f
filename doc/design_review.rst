.. ==========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ==========================================================================

==========================
Cutbank-CTU plan review
==========================

Before design work, the Cutbank-CTU implementation plan was checked against
the requirements by working concrete cases through it: same-line and
same-bank traffic in the shard pipeline, resets and mode changes, area and
pins against the floorplan, and the timing, clock and power budgets. Each
fault below was shown with a failing case, and the plan was changed. Rows R1
to R13 come from that review, and C1 and C2 from a second reading of the plan.

1. Faults and fixes
===================

The table gives each fault with its fix and the test or run that covers it.
Bench runs are named as in the Cutbank-CTU implementation plan, section 10,
and the two Murphi models (message model and pipeline model) run under
``make model``. The status column gives the state after run 19 (Cutbank-CTU
run table): "passed" means that the named bench runs, models or checks pass,
and "misses" that the covering run was made and the figure is not met.

.. list-table:: Faults
   :header-rows: 1
   :widths: 5 34 7 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Update A writes line L at edge 11 into the buffer while B reads L at 11. A drains at 12, and B's select at S4 takes stale SRAM data. A check of the buffer at S4 also misses an entry that drained after the read.
     - high
     - The select covers every update whose write lands at or after the read edge: the S5 loop, the S5 register, a copy of the S6 write, the buffer sampled after the read edge, then the SRAM.
     - pipeline model, same_line_spacing
     - passed
   * - R2
     - A waits in the buffer for line L. B, on L right behind it, writes the free bank directly, and A then drains over B's newer line.
     - high
     - A write whose line has a buffer entry always goes into that entry.
     - pipeline model, same_line_spacing, one_bank
     - passed
   * - R3
     - An AXI access to an idle shard finds its root gate closed and never gets a response.
     - high
     - The gate enable includes a register-bus request until its response.
     - axi, idle
     - passed
   * - R4
     - The enable register clears at reset with its inputs low, so the shard never sees its reset or sweeps. A ``busy`` of 0 in reset closes the gate early.
     - high
     - The enable register resets to 1 and holds the core reset until the shard has seen it. ``busy`` is high in reset and through the sweep.
     - resets, four-state reset run (``make xcheck``)
     - passed
   * - R5
     - An enable register clocked from the branch ahead of its gate is about 190 ps earlier than the balanced flops, against 100 ps of skew.
     - high
     - Enable registers are on the balanced tree, and the enable path has about 550 ps.
     - clock report of the routed design
     - root-gate enables meet (+25.3 ps SS, run 19); the divider gate enable misses by 16.4 ps SS (run 19); skew misses at SS (110.3 ps, run 19) and meets at FF (94.7 ps)
   * - R6
     - With an S6 write in every cycle, buffered entries never drain, and an early ready threshold cuts one-shard throughput to about 70%.
     - high
     - Idle banks drain their own entries. A full group takes its bank and the read waits one cycle in S1. No threshold.
     - one_shard, one_bank, pipeline model
     - passed
   * - R7
     - A station of one or two entries gives one_shard 1/9 or 2/9 of a request per cycle, and queues sized to the bare round trip lose more.
     - medium
     - Stations have 9 entries, X1 queues 5 and R2 queues 4. X2 issues only into a free station entry.
     - one_shard, message model
     - passed
   * - R8
     - Ports keep accepting while the reset passes the distribution registers, so a request is lost with no result.
     - medium
     - Each synchronizer output clears its domain's ready outputs. The minimum reset lengths count the distribution stages.
     - resets
     - passed
   * - R9
     - The AXI ports have no phase at the boundary, so a master on the wrong phase loses 833 ps. A core reset disturbs the divider.
     - high
     - Output ``axi_phase``. The divider resets only with both resets. The ``s_axi_`` ports are timed against ``axi_clk``.
     - axi, resets, sign-off timing of ``s_axi_``
     - bench passed on the RTL; ``axi_clk`` port-register skew passes in sign-off (run 19), and the top's worst setup misses are core-domain paths; the gate-level bench of run 19's top failed from random start state 3 on a bench fault (the bench counted an ``axi_clk`` edge at the first clock edge from its own unset ``axi_phase`` sample), and with the bench corrected run 19's netlist passes from all four starts
   * - R10
     - The buffers, with a reset on every flop, put the top far above its 16,000-cell estimate.
     - high
     - Only valid and control flops have a reset. Depths are stated, and the first synthesis corrects the size.
     - first synthesis cell count in runs/
     - done (run 05)
   * - R11
     - The shard's south band cannot hold the write-back buffer and the line registers.
     - high
     - The SRAM channels (21.6 um) hold each bank's buffer group and data registers. Region densities are checked.
     - density map of the first shard placement
     - done (runs 01, 05)
   * - R12
     - The plan's 52% excludes the SRAMs, and ``utilisation_pct`` would read about 80%.
     - medium
     - The plan states its count, and the project's own check measures it.
     - floorplan check in CI
     - passing
   * - R13
     - Sizing ``WB_DEPTH`` by cell count could pick 4, where a threshold would stall often.
     - medium
     - No threshold (R6). The throughput targets must hold at the depth chosen.
     - one_shard, workload
     - passed
   * - C1
     - An insert that hits a line holding another flow had no defined outcome, and that flow's cached state could be lost.
     - high
     - Every opcode is defined for empty, same-key and other-key lines. An insert over another key gets CONFLICT, a delete returns the final states and counts, and a query returns last_seen (Cutbank-CTU interface datasheet, sections 6.3 and 6.4).
     - same_line_spacing (colliding keys), Python model tests
     - passed
   * - C2
     - Only the shards were clock-gated. The top's buffers are about 16,000 flops (the plan's own parts already came to 14,900, not 13,000), so with all four root gates off 46% of the flops are still clocked and the 15% idle limit could be broken.
     - high
     - The top's payload registers have write enables, and synthesis puts clock gates on them with their test enables tied to ``test_mode``. Idle power is measured per level.
     - idle-power check on the routed design, from the idle and workload runs (``make check-targets``)
     - misses (15.93% against 15%, run 19; the top alone idles at 30.2% of its own load)
