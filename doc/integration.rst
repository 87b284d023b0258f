.. ==========================================================================
.. integration.rst  Cutbank-CTU views, clocks and supplies for the chip
.. ==========================================================================

===============================
Cutbank-CTU integration notes
===============================

Cutbank-CTU is delivered as one hard block, ``ctu_top``, in ASAP7. It holds
four hardened ``ctu_shard`` partitions and two reorder-buffer SRAMs, runs from
one 1.2 GHz clock, and is reached through two request lanes and an AXI4-Lite
slave. The ports, formats, registers and ordering rules are those of the
Cutbank-CTU interface datasheet, and the floorplan and clocking are those of
the Cutbank-CTU implementation plan.

The block is not signed off, and section 8 lists every item that is not
met. Figures marked "run 25" come from the full build of both levels at
commit a8b45ec (runs/25_shard_port_and_drain_mends.rst), whose views are
kept in ``handoff/``. Release 1.0 remains commit 71a781f
(runs/17_release.rst).

1. Outline and pins
===================

The shards stand in one row along the north edge, ``u_shard0`` in the west,
all in R0. The strip below them holds the lanes, crossbars, reorder buffers,
clock root and AXI slave. Every signal pin of the block is in the strip's
height on the west and east edges or in the middle of the south edge. The
north edge has no pins.

The outlines were measured from the final databases as follows.

.. table:: Outlines (run 25)

   ==============  ======================  =====================================
   Level           Outline                 Placement
   ==============  ======================  =====================================
   ``ctu_top``     467.154 x 225.990 um    chosen by the chip
   ``ctu_shard``   111.186 x 184.410 um    lower-left corners at x = 1.728,
                                           119.232, 236.736 and 354.240 um,
                                           y = 40.230 um
   ==============  ======================  =====================================

The header of ``handoff/ctu_top_pins.txt`` and ``handoff/ctu_shard_pins.txt``
gives the outline, the macro places and the pin count of each edge as the
views were last built.

The pins of the top are placed as listed below.

.. table:: Pin edges of ctu_top (run 25)

   ======  =====  =====  ===================================  ========================
   Edge    Layer  Count  Pins                                 Span
   ======  =====  =====  ===================================  ========================
   west    M4     244    ``net_`` lane                        y = 2.46 to 37.45 um
   east    M4     244    ``host_`` lane                       y = 2.46 to 37.45 um
   south   M5     158    ``clk``, ``rst_n``, ``axi_rst_n``,   x = 203.63 to 263.53 um
                         ``axi_phase``, ``s_axi_``,
                         ``scan_en``, ``test_mode``,
                         ``scan_in``, ``scan_out``
   ======  =====  =====  ===================================  ========================

Pins are 24 nm wide, 84 nm deep and at least 144 nm apart. Each lane's
source and sink should sit next to its edge, and the AXI master near the
middle of the south edge. The shard has all 324 of its signal pins on its
south edge (194 on M3 and 130 on M5), with ``clk`` at x = 55.596 um.

The top routes on M1 to M7. M8 and M9 carry only power over the whole block.
The LEF abstract obstructs every layer from M1 to M9 over the block, except
for a window one spacing wider than each signal pin, so the chip reaches each
pin from outside the block only.

2. Clocks
=========

The block has one clock input, ``clk``, at 833 ps, on the south edge at
x = 206.364 um (run 25). The AXI4-Lite clock is made inside the block by a
gate that passes every second ``clk`` pulse, so the chip supplies no second
clock. Each rising edge of ``axi_clk`` is a rising edge of ``clk``, and the
output ``axi_phase`` is high in each ``clk`` cycle that ends with one
(Cutbank-CTU interface datasheet, section 2.1).

An AXI master on ``clk`` uses ``axi_phase`` as the enable of the registers
that drive and sample the ``s_axi_`` ports. A master on its own 600 MHz clock
from the same source must have its rising edges at those ``clk`` edges, and
it can check its phase against ``axi_phase`` after reset. Because the divider
keeps its phase through a reset of either domain alone, the alignment holds
until both resets are asserted together.

The latency from ``clk`` to the block's clock pins was measured flat across
both levels, with extracted parasitics and 5% OCV. The table gives the
midpoint of early and late arrival, while insertion delay is judged on the
latest late arrival at SS (section 8).

.. table:: Clock latency from the clk pin (run 25)

   =============================  =================  =================  ===========
   Sinks                          SS                 FF                 Sinks
   =============================  =================  =================  ===========
   core_clk, top level            473.2 to 604.2 ps  296.1 to 359.4 ps  16,579
   core_clk, inside the shards    626.5 to 693.5 ps  399.4 to 453.6 ps  24,888
   core_clk, SRAM clock pins      560.3 to 640.5 ps  340.8 to 422.2 ps  36
   axi_clk flops                  674.2 to 687.0 ps  376.6 to 382.6 ps  82
   shard ``clk`` pins             203.5 to 205.8 ps  134.8 to 136.9 ps  4
   =============================  =================  =================  ===========

The Liberty models of the block already contain this latency, so the chip
balances its tree to the ``clk`` pin only. The models give the ``s_axi_``
ports arcs to ``clk`` through the divider gate. At the chip those ports are
timed over two ``clk`` cycles (a multicycle of 2 for setup and 1 for hold),
counted from the ``clk`` edge that ends a cycle with ``axi_phase`` high.

3. Resets
=========

The block has two active-low resets, ``rst_n`` for the core and
``axi_rst_n`` for the AXI slave. Each is sampled on its own domain's clock
through a two-flop synchronizer, and each must be held low for at least 16
``clk`` cycles with ``clk`` running (Cutbank-CTU interface datasheet,
section 2.2). At power-up both are asserted together for at least that long,
which also resets the clock divider. They can then be released in either
order.

Later, either reset can be used alone. A core reset drops every request in
flight, clears counters and configuration, and starts the line sweep, while
the AXI slave and ``axi_clk`` keep running. An AXI reset clears only the
slave. Masters keep their valid outputs low while the reset of their port's
domain is asserted. The ready and valid outputs of a domain are low from the
second edge of its clock that samples its reset low.

After ``rst_n`` is released, every shard clears its 1,024 lines. The lanes
hold ``req_ready`` low until every sweep has finished, at most 300 cycles
after ``rst_n`` is first sampled high. Firmware can instead poll STATUS.READY
at address 0x004, which answers in every state of the core. Until READY is 1,
an access to a core register gets SLVERR, while ID and STATUS answer
normally.

4. Port budgets and drivers
===========================

The port budgets are the external delays of the block's constraints. They
count from the clock arrival at the register nearest the mean arrival of each
clock, which the hand-off constraints name as a reference pin, so the chip
sees them from the ``clk`` edge plus that latency. Minimum delays are 0 on
every port.

.. table:: Port budgets of ctu_top

   ===================================  ==========  ===========  ============
   Ports                                Clock       Input delay  Output delay
   ===================================  ==========  ===========  ============
   ``net_``, ``host_``                  core_clk    375 ps       335 ps
   ``s_axi_``                           axi_clk     915 ps       915 ps
   ``axi_rst_n``                        axi_clk     375 ps       none
   ``rst_n``, ``axi_phase``,            core_clk    375 ps       335 ps
   ``scan_en``,
   ``test_mode``, ``scan_in``,
   ``scan_out``
   every port, mode shift               scan_clk    2,000 ps     2,000 ps
   ===================================  ==========  ===========  ============

Inputs are modelled as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded
with 5 fF, in both modes. The shard's own budgets (400 ps each way, and
inputs at least 90 ps after its mean clock arrival) concern the chip only
through the top's views. The top is timed and its hold repaired against the
shard's timing views, which carry the hold requirement of the shard's own
input paths and not the 90 ps budget, so hold into the shards is judged by
flat timing (section 8).
``handoff/ctu_top_pins.txt`` lists the clock, budget, driver and load of every
pin.

5. Scan and test modes
======================

Shift is selected with ``test_mode`` and ``scan_en`` both high, and runs at
up to 100 MHz on ``clk``. In shift, every clock gate passes every pulse, so
one clock reaches every flop, those of the AXI slave included. In functional
operation both inputs are held low. Only shift is a timed mode. Capture
(``test_mode`` high, ``scan_en`` low) is not timed on its own and should use
the shift period.

The block has 20 chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the
top's own, and ``scan_in[4s+7:4s+4]`` and ``scan_out[4s+7:4s+4]`` pass
through the four chains of shard s (Cutbank-CTU interface datasheet, section
10). The chains were traced in the final databases as follows.

.. table:: Scan chains (run 25)

   ===========================  ===========================  ======  ==========
   Chains                       Flops                        Lock-   Inverting
                                                             ups
   ===========================  ===========================  ======  ==========
   0 to 2 (top)                 4,165 each                   none    yes
   3 (top)                      4,162                        none    no
   4s+4 to 4s+6 (shard s)       1,554 each                   none    no
   4s+7 (shard s)               1,552                        none    no
   ===========================  ===========================  ======  ==========

Every scan flop takes its scan input from the inverted output of the one
before it, so a chain with an odd number of flops gives out the complement of
what was shifted in. The longest chain sets a load to 4,165 shift cycles,
41.65 us at 100 MHz. ``handoff/ctu_top_scan.txt`` and
``handoff/ctu_shard_scan.txt`` give each chain's ports, length, inversion and
end flops as last built.

6. Power
========

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's mesh,
2 um wide on a 6 um pitch for each rail, the two rails interleaved, running
from y = 1.341 to 224.649 um. The 78 ``VSS`` straps start at x = 2.728 um
and the 77 ``VDD`` straps at x = 5.728 um (run 25). M8 and M9 carry only
power over the whole block.

The IR-drop analysis of the block feeds each rail at bump sites on a 50 um
grid, the ``VDD`` grid starting half a pitch from the lower-left corner and
the ``VSS`` grid a full pitch from it. A bump lands on the strap of its rail
nearest its grid point and feeds it at points every 2 um along the 16 um
under its pad, which gives 9 x 4 bumps a rail. The block's
static IR budget of 3% per rail (2.0% in the top and 1.0% in a shard) is
counted from those sites, so the chip's bumps must stand on the same grid,
and any drop above them belongs to the chip. The analysis takes 3.0 mW for
each of the 32 shard SRAMs and 1.5 mW for each of the two reorder-buffer
SRAMs (estimates).

7. Hand-off views
=================

``make handoff RUN=label`` collects the views of both levels from one build
into ``build/handoff/``. ``BUILD`` names another build folder, ``HANDOFF``
another output folder, and ``COMMIT`` the commit that made the build (the
checkout's own by default). The views are listed below, for each level
(``ctu_top`` and ``ctu_shard``).

.. table:: Hand-off views

   ===========================  ===============================================
   File                         Contents
   ===========================  ===============================================
   ``LEVEL.gds``                layout, with the shard's merged into the
                                top's
   ``LEVEL.lef``                abstract with supply pins and obstructions
   ``LEVEL_SS.lib``,            timing model at SS (0.63 V, 100 C),
   ``LEVEL_TT.lib``,            TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   ``LEVEL_FF.lib``
   ``LEVEL.v``                  gate netlist, fillers left out
   ``LEVEL.def``                placed and routed design
   ``LEVEL_SS.spef``,           parasitics by corner
   ``LEVEL_TT.spef``,
   ``LEVEL_FF.spef``
   ``LEVEL_func.sdc``,          constraints of modes func and shift, written
   ``LEVEL_shift.sdc``          back by the timer with their reference pins
   ``LEVEL_pins.txt``           outline, macros, clocks, and each pin's edge,
                                layer, place, budget, driver or load
   ``LEVEL_scan.txt``           chains with ports, lengths, lock-ups,
                                inversion and end flops
   ``MANIFEST.txt``             run label, commit and build folder, then each
                                file's size, md5 and kind
   ===========================  ===============================================

Each timing model is written in a session of its own corner, with the clock
pin ideal. The kit's extraction rules hold one RC corner, so the three SPEF
files of a level are one extraction. The two SRAMs are kit abstracts with no
layout, so the GDS holds empty cells for ``fakeram_256x128`` and
``fakeregfile_128x64``, and their Liberty views are typical only (derated by
10% in the constraints). The netlists name the shards ``u_shard0`` to
``u_shard3`` without escapes, so the netlist and SPEF match by name.

The abstracts, timing models, pin lists and scan descriptions of both levels
are also kept in ``handoff/``. The sign-off of each level compares them with
the ones just built, so the layout and the committed views cannot drift
apart. ``make handoff-update`` copies the new ones into ``handoff/`` after a
build that changes them. The layout, netlists, routed designs and parasitics
are never committed.

8. Items not met
================

The table lists every target that run 25 missed, at SS with 5% OCV unless a
corner is named. Skew at the port registers passes at both levels, but some
misses fall on the chip's side of a port. The top misses its 335 ps output
budget at ``net_rsp_valid``, ``host_req_ready`` and ``net_req_ready``, and
misses hold in shift mode from the ``s_axi_`` and ``axi_rst_n`` inputs. Its
functional hold at FF from the ``scan_in`` ports misses only against the
shard's views, and flat timing meets it. The hold misses of flat timing are
at ports as well, the output ``host_rsp_data[15]`` in both modes and the
input ``s_axi_wvalid`` in shift mode.

.. table:: Items not met (run 25)

   ==============================  ===============  ==========================================
   Item                            Limit            Run 25
   ==============================  ===============  ==========================================
   setup, shard                    0                -127.3 ps (117 endpoints), ``lookup_row``
                                                    into the S3 buffer line
   setup, top                      0                -74.2 ps (138 endpoints), result-crossbar
                                                    queue count into the network lane's
                                                    write data
   output setup, top               0                -16.1 ps (3 outputs), worst
                                                    ``net_rsp_valid``
   hold, top, mode func            0                -18.1 ps at FF (6 endpoints), ``scan_in``
                                                    ports into the shards' ``scan_in`` pins
   hold, top, mode shift           0                -49.5 ps, -28.9 ps at TT, -24.7 ps at FF,
                                                    from the ``s_axi_`` and ``axi_rst_n``
                                                    inputs
   flat timing, mode func          0                setup -127.3 ps (643 endpoints), hold
                                                    -1.0 ps at FF (``host_rsp_data[15]``)
   flat timing, mode shift         0                hold -0.5 ps (``s_axi_wvalid``), -1.0 ps
                                                    at FF (``host_rsp_data[15]``)
   core_clk skew                   100 ps           220.4 ps, 157.5 ps at FF
   core_clk insertion              600 ps           745.8 ps, late arrival
   axi_clk insertion               714 ps           746.5 ps, late arrival
   clock-pin slew                  60 ps at TT      top 89.1 ps (3 pins), shard met
   slew                            320 ps           shard 123 pins, worst 655.2 ps, and top
                                                    8 pins, worst 366.4 ps
   idle power                      15% of full      16.35% (13.77 of 84.18 mW)
                                   load
   sign-off                        PASS             shard OPEN, top OPEN
   ==============================  ===============  ==========================================

Hold across the partition boundary is met in flat timing, by 91.9 ps at SS
and 5.8 ps at FF.
