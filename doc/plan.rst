.. ==========================================================================
.. plan.rst  Cutbank-CTU implementation, floorplan and clocking
.. ==========================================================================

==================================
Cutbank-CTU implementation plan
==================================

Cutbank-CTU is the connection-tracking update engine of one DPU port. Two
request lanes (network and host) put each IPv4 key in canonical endpoint
order, hash it to one of 4,096 cache lines, and send it to the shard that owns
the line. The shard runs a read-modify-write on the line and returns a 64-bit
result, and each lane returns its results in arrival order through its own
reorder buffer. The block is built in ASAP7 at 1.2 GHz as two levels: the top
``ctu_top`` and the hardened partition ``ctu_shard``, which is placed four
times as ``u_shard0`` to ``u_shard3``. The four instances are written out one
by one rather than by a generate loop, so the netlist, SPEF and SAIF names
carry no escapes.

What is seen at the ports and registers is given in the Cutbank-CTU interface
datasheet. This plan gives the implementation behind it.

1. Units
========

The RTL is divided into the following units.

.. table:: Units

   ===========================  ======  ==============================================
   Unit                         Level   Contents
   ===========================  ======  ==============================================
   ``ctu_lane_ingress`` x2      top     port and holding registers, canonical order,
                                        hash, reorder-buffer tag, credit check, launch
                                        onto the request crossbar
   ``ctu_request_xbar``         top     for each shard two per-lane queues (X1) with
                                        credits, a round-robin 2:1 arbiter and the
                                        launch register into the shard (X2)
   ``ctu_result_xbar``          top     for each shard a result station (R1), for each
                                        lane four per-shard result queues (R2) with
                                        credits, a 4:1 arbiter (R3) and its write
                                        register into the reorder buffer
   ``ctu_reorder_buffer`` x2    top     128 entries on one 128x64 1R1W SRAM, done bits
                                        in flops, in-order drain and a three-entry
                                        output buffer
   ``ctu_clock_reset``          top     clock root, divide-by-2 gate, four shard root
                                        gates with their enable registers, reset
                                        synchronizers
   ``ctu_axi_regs``             top     AXI4-Lite slave on ``axi_clk``, lane registers
                                        and counters, register bus to the shards
   ``ctu_shard_pipe``           shard   stages S1 to S6, bank scheduler, line sweep
   ``ctu_write_buffer``         shard   write-back buffer of ``WB_DEPTH`` entries in
                                        four bank groups, checked on every read
   ``ctu_forward``              shard   newest-value select (section 3.2)
   ``ctu_update``               shard   opcode, TCP state per direction, packet
                                        counts, last_seen, NAT index, result
   ``ctu_shard_counters``       shard   control word and counters on the register bus
   ===========================  ======  ==============================================

Every memory, clock gate and synchronizer is instantiated through a wrapper.
The wrappers and the kit cells behind them are listed below.

.. table:: Wrappers

   ============================  ==============================  ====================
   Wrapper                       Kit cell                        Used in
   ============================  ==============================  ====================
   ``ctu_sram_sp_256x128``       ``fakeram_256x128``             shard banks (32)
   ``ctu_sram_1r1w_128x64``      ``fakeregfile_128x64``          reorder buffers (2)
   ``ctu_clock_gate``            ``ICGx*_ASAP7_75t_*``           root gates, divider
   ``ctu_sync``                  two flops                       reset synchronizers
   ============================  ==============================  ====================

The 128x64 register file has a simulation model of the project's own, because
the model shipped with the kit does not have the ports of its LEF and Liberty.
``WB_DEPTH`` is the sizing parameter of the shard. It is a multiple of four
from 4 to 12, so every bank group has ``WB_DEPTH``/4 entries. It is set after
the first synthesis to bring the shard nearest its estimate of 23,000 cells,
and the throughput targets must hold at the depth chosen. It is 12, three
entries per bank (section 9).

2. Pipeline and latency
=======================

The request path has one register stage for each edge in the table below.
Edge 0 is the edge at which the lane port accepts the request. The result is
valid at the lane's result port after edge 16, which leaves 2 of the 18 cycles
that the specification allows without contention. Those two cycles are the
whole allowance for extra crossbar stations.

.. table:: Request path

   ====  =====  ==================  =============================================
   Edge  Stage  Place               Work
   ====  =====  ==================  =============================================
   0     I1     lane end of strip   port register and holding register
   1     I2     lane end            canonical order and hash, in parallel
   2     I3     lane end            reorder-buffer tag, credit check for the
                                    shard, launch register onto the crossbar
   3     X1     strip under shard   per-lane queue, up to 400 um of wire
   4     X2     strip under shard   2:1 arbiter, launch register into the shard
   5     S1     shard               input register, buffer and forward checks start
   6     S2     shard               SRAM captures the address through the bank
                                    decode (the read edge)
   7     S3     shard               SRAM data through the 4:1 bank mux into the
                                    read register
   8     S4     shard               newest-value select into the operand register
   9     S5     shard               update, the one-cycle loop
   10    S6     shard               SRAM write or buffer entry, result register
   11    R1     strip under shard   result station
   12    R2     lane end            per-shard result queue, up to 400 um of wire
   13    R3     lane end            4:1 arbiter into the ROB write register
   14    R4     lane end            ROB SRAM write and done bit
   15    E1     lane end            ROB SRAM captures the head address
   16    E2     lane end            ROB read data into the output buffer
   ====  =====  ==================  =============================================

The 400 um is the distance from the west lane end to the middle of shard 3
(and the mirror case for the host lane), so stages X1 and R2 carry only that
wire and a register.

The one-cycle update loop closes at S5. The S5 output register feeds
back through one 2:1 select to the input of the update logic, so an update
sees the previous update of the same line in the next cycle. The SRAM read
path ends at S3, which keeps the 256-bit bank mux out of the loop.

Every crossbar hop uses credits, and no ready signal crosses the die
combinationally. Stages S2 to S6 never stall. S1 can hold a request for one
cycle (section 3.1), and a two-entry skid at the shard input covers the round
trip of the registered ``req_ready``.

3. Throughput and the write-back buffer
=======================================

3.1 Bank use in one cycle
-------------------------

A shard takes at most one request per cycle. In each cycle it makes one SRAM
read (at S2) and at most one S6 write, on different banks, and every other
bank that is idle in that cycle writes back one of its own buffered entries.
A write that meets the bank being read waits in that bank's group of the
write-back buffer. A write whose line already has an entry goes into that
entry whatever the state of its bank, so the buffer holds one entry per line
and an entry is never older than the SRAM copy of its line.

When a write meets the read bank and that bank's group is full, the write
takes the bank and the read waits one cycle in S1. S1 knows this one cycle
ahead, because the write at the next edge belongs to the request now in S5.
These cycles are counted by HOLDS (Cutbank-CTU interface datasheet, section
7.3). The buffer therefore never overflows at any depth from 4 to 12, and
``req_ready`` needs no early threshold.

With lines spread over the banks, a write meets the read bank one cycle in
four, and about two of the four banks are idle in every cycle, so the groups
stay nearly empty. When every request goes to one bank, every write meets a
read and the group stays full, so the shard settles at one request in two
cycles. That case is run but carries no target.

Each lane sustains one request per cycle when its flows are spread over the
shards, and each shard then sees half a request per cycle. When both lanes
send to one shard, that shard sustains one request per cycle in total. The
queue depths are set by the credit round trips, as listed below.

.. table:: Queue depths

   ===========  =======  ==================================================
   Buffer       Entries  Reason
   ===========  =======  ==================================================
   X1 queue     5        4-cycle credit round trip, plus one because both
                         lanes pick the same shard one cycle in four
   R1 station   9        an entry is held from X2 (edge 4) until the result
                         leaves R1 (edge 13)
   R2 queue     4        3-cycle credit round trip plus one
   shard skid   2        round trip of the registered ``req_ready``
   ===========  =======  ==================================================

X2 issues only when the station has a free entry and the shard's registered
``req_ready`` is high. The shard's result port therefore needs no
back-pressure.

3.2 Newest-value select
-----------------------

Each shard is the only writer of its lines, so the only values that the SRAM
can lack are those of updates still in flight. Here an update is any request
that writes its line at S6. Let R be the read edge of request B (its S2
edge). An update A that is d cycles ahead of B writes at edge R + 4 - d. Every
write that lands before R is in the SRAM data or in the write-back buffer,
and every write with d from 1 to 4 lands at or after R and must be forwarded.
At most four updates are therefore in question, and the select finds each of
them in one place.

.. table:: Where B finds the update d cycles ahead

   =====  ===============  ==================================================
   d      A writes at      Source, in order of priority
   =====  ===============  ==================================================
   1      R + 3            the loop at S5 (A's S5 output, taken in B's S5
                           cycle)
   2      R + 2            the S5 output register, during B's select
   3      R + 1            the one-cycle copy of the line written at S6
   4      R                the write-back buffer, sampled in the cycle after
                           R (A met B's read and went into the buffer)
   5+     before R         the buffer sample if A's line is still buffered,
                           else the SRAM data
   =====  ===============  ==================================================

The buffer is sampled in the cycle after the read edge, and not at S4,
because an entry of the line can drain in the cycle after the read. Such an
entry reaches the SRAM after B has read it and is gone from the buffer by S4,
so a check at S4 would miss it. No entry of B's bank drains at R itself,
because B reads that bank. Together the five sources cover every update whose
write lands at or after the read edge, and the nearest update wins. The
pipeline model (section 10) checks these rules at distances 1 to 5 with bank
conflicts.

3.3 Rules settled by the models
-------------------------------

The two Murphi models of section 10 settled the following rules, which the
RTL follows.

.. table:: Rules from the models

   ====  ======================================================================
   Rule  Statement
   ====  ======================================================================
   M1    A read can wait in S1 for up to four cycles in a row, when the writes
         in S2 to S5 all need its bank while that bank's group is full with
         other lines. Each waiting cycle counts in HOLDS.
   M2    An entry that takes an S6 write in a cycle does not drain in that
         cycle, or the drain would clear the newer data.
   M3    The one-cycle S6 copy holds whatever S6 wrote, whether it went to
         the SRAM or into the buffer.
   M4    Each shard's result station is one queue for both lanes. Its oldest
         result can wait for its own lane's R2 credit, which delays the other
         lane but never blocks it for good.
   M5    X2 launches only into a station entry that it reserves at launch,
         and only after a cycle in which the shard's ``req_ready`` was high.
   ====  ======================================================================

4. Clocks, resets and modes
===========================

4.1 Clock tree
--------------

The clocks and modes are those of the Cutbank-CTU interface datasheet,
sections 2.1 and 2.4. ``core_clk`` is the port ``clk``. ``axi_clk`` is the
output of a clock gate at the root that passes every second ``core_clk``
pulse, so it rises with ``core_clk``. In mode shift, ``scan_clk`` is the port
``clk`` at 10 ns. The tree is built and checked to the targets below, at SS
(0.63 V, 100 C) with 5% OCV, and for hold also at FF.

.. table:: Clock targets

   ==========================  ================================================
   Item                        Target
   ==========================  ================================================
   ``core_clk`` insertion      at most 600 ps
   ``axi_clk`` insertion       at most 714 ps
   skew                        at most 100 ps over every core-domain flop and
                               SRAM clock pin of both levels
   uncertainty                 25 ps setup, 10 ps hold
   hold buffers                under 10% of cell area
   ==========================  ================================================

The root is at the ``clk`` pin in the middle of the south edge. A trunk runs
east and west along the strip. Each shard's clock pin is in the middle of its
south edge, and its root gate sits in the strip right below that pin. The
top's own flops and its two SRAMs are balanced to the shard pin latency plus
the shard's internal insertion delay, which is read from the shard's
clock-tree report.

Inside the shard, the tree builder gives each payload gate a tree of its
own, which comes out about 20 ps ahead of the ungated flops, and its leaves
spread over about 60 ps. The shard's tree stage first buffers every tree
wire longer than 40 um, so that the routed wires follow their estimate and
the trim below sees those buffers, and then delays each early
gate to the ungated flops, then each early leaf net to the latest leaf, in
steps of one small buffer, and restitches the scan chains so that most
hops stay on one leaf net. The SRAMs are fed from above the leaves, because
each SRAM data pin needs 50 ps of hold, and are then delayed to 30 ps ahead
of the flops' mean. Each leaf thus ends in a private chain of delay
buffers. The trim works on the placement estimate, and once routed the
leaves' means spread 80 ps (run 21), so the post-route repair balances
them again on the extracted wires: each leaf moves toward the median of
the flop leaves' means, and each SRAM toward that median less 30 ps, by
taking buffers out of a late leaf's chain or adding them in front of an
early leaf's driver, before the repair's hold and setup passes. The budget below is counted at SS
without the OCV derates, which is the midpoint of early and late arrival.
Insertion delay is judged on the late arrival at SS with 5% OCV.

.. table:: Clock budget at SS

   ===========================================  =========  ====================
   Segment                                      Budget     Note
   ===========================================  =========  ====================
   ``clk`` pin to a root gate's clock input     175 ps     trunk in the strip
   root gate and wire to the shard clock pin    25 ps
   difference between the four shard pins       10 ps      equal trunk lengths
   shard clock pin to the shard's flops, mean   365 ps
   spread of a shard's flops                    35 ps
   shard SRAMs ahead of the shard's flop mean   30 ps      for their data hold
   top flops, SRAMs and ``axi_clk`` flops       40 ps      around the shards'
                                                           flop mean
   ===========================================  =========  ====================

The latest sink is then 175 + 25 + 5 + 365 + 17.5 = 587.5 ps before the
derates, and the widest spread is between a top flop 20 ps early and a shard
flop 17.5 ps late, with the copies 10 ps apart and the SRAMs 30 ps early,
about 60 ps against the 100 ps skew limit. The other 40 ps are left for
routing, which moved the shard's sinks by up to 40 ps against their placed
estimate in run 13. Late by 5%, that sink arrives at about 617 ps, so the
budget does not keep insertion delay within the 600 ps limit. The clock report
gives the measured figures.

Every clock gate of the design is one of the three kinds below. Each has its
test enable tied to ``test_mode``.

.. table:: Clock gates

   ===================  =====================  ===============================
   Gate                 Place                  Enable
   ===================  =====================  ===============================
   divider (1)          strip middle, at the   toggle register, reset only
                        root                   while both resets are asserted
   shard root (4)       strip, below the       enable register beside the gate
                        shard's clock pin
   payload (many)       beside their           write enable of the register,
                        registers              inserted by synthesis
   ===================  =====================  ===============================

A root-gate enable register is clocked from the balanced tree like every
other top flop. Its path runs from a late launch (about 600 ps) to the early
gate (about 340 ps), so it has 833 - (600 - 340) - 25, about 550 ps. The register
resets to 1 and takes its input one cycle early. The input is the OR of:

- a valid entry in either X1 queue of that shard, or an X2 launch to it,
- a register-bus request to the shard, until its response returns,
- the core reset, held until the shard's own reset register has seen it,
- the shard's ``busy``, which is high in reset, through the sweep, and while
  a request or a buffered write is in the shard.

Payload gates are put in by synthesis on every group of at least four flops
that share a write enable. They cover the X1 queues, the stations, the R2
queues and the lane stages. Their test enable is tied low at synthesis and
moved to ``test_mode`` when scan is inserted. The lane port data registers
are left ungated on the balanced tree, because the 375 ps input budget leaves
no room for an enable through a gate.

Each gated branch moves insertion delay against the ungated top flops and
SRAMs, so hold across the shard boundary is the main clock risk. Every shard
input is captured by a shard register and driven by a strip register right
below it, and every shard output is registered in the shard and captured in
the strip. Hold on these paths is checked flat across both levels with
extracted parasitics. Hold buffers for them are placed on the top's side, so
the one shard abstract serves all four placements.

4.2 Resets
----------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
asserted asynchronously and released through a ``ctu_sync`` synchronizer, and
is then distributed as a registered synchronous reset. The synchronizer
output also clears every ready output of its domain directly, so no port
accepts a transfer while the distribution registers are still passing the
reset on. Each reset's minimum length (Cutbank-CTU interface datasheet,
section 2.2) covers the synchronizer, the distribution registers down to each
shard's own reset register, and the root-gate enable that keeps the shard
clocked until that register has seen the reset.

Because the divider is reset only by both resets together, ``axi_clk`` keeps
its phase through a reset of either domain alone, and ``axi_phase`` stays
valid for the AXI master.

After the core reset ends, every shard clears its 1,024 lines in 256 cycles,
one row of all four banks at a time, and the lanes keep ``req_ready`` low
until every shard has finished. Only valid and control flops have a reset.
Datapath registers have none.

5. Idle power
=============

Idle standard-cell power must be at most 15% of that at full load. When no
request is in flight, the four root gates stop the shards. The top's own
buffers hold most of its flops, and the table below counts them.

.. table:: Flops in the buffers

   ============================  ==============  =====  ======================
   Buffer                        Entries         Bits   Flops
   ============================  ==============  =====  ======================
   X1 request queues             8 x 5           195    7,800
   X2 launch registers           4               195    780
   R1 result stations            4 x 9           72     2,592
   R2 result queues              8 x 4           71     2,272
   lane stages and ROB flops     2 lanes                about 2,600 (estimate)
   top total                                            about 16,000 (estimate)
   shard, each                                          about 4,700 (estimate)
   ============================  ==============  =====  ======================

A station entry holds the 64-bit result, its 7-bit tag and the lane bit, and
an R2 entry holds the result and the tag. The lane row counts the lane stages
I1 to I3 with the port and holding registers, and the ROB's done bits, the R3
write register and the three-entry output buffer. The shard's count is mostly
its write-back buffer (12 entries of 256 data bits, a 10-bit line index and a
valid bit, 3,204 flops) and five 256-bit line registers. The top's count is well
above the first estimate of 13,000 flops, whose own parts (7,800 + 4,500 +
2,600) already came to 14,900.

With the four root gates closed and no other gating, about 16,000 of 34,800
flops (46%) would still be clocked, which alone could break the 15% limit.
The payload gates close that gap. When idle, only the valid bits, pointers,
credit counters, enable registers, synchronizers and the AXI slave remain
clocked, a few hundred flops (estimate), together with the tree down to the
gates. The delay chains that trim the top's branches stand in front of the
payload gates and toggle when idle, so they are built from the kit's delay
cells, which give two to four times a small buffer's delay for less power
than one. Idle power is measured for each level from the testbench's idle and
workload runs on the routed design.

6. Floorplan
============

6.1 Die and regions
-------------------

The die is about 467 x 226 um. The four shards stand in one row along the
north, in order 0 to 3 from west to east, all in R0, with 6.3 um channels
between them. A top strip runs the full width under them. Over the shards the
top can route only on M7, which is vertical, so every east-west top wire runs
in the strip. The regions are listed below (lower-left corners in um,
planned).

.. table:: Regions

   ===================  ==============  =========================================
   Region               Place           Contents
   ===================  ==============  =========================================
   shard s              (1.73 + 117.5   ``u_shard0`` to ``u_shard3``, in R0
                        s, 40.23)
   strip, west end      below shard 0   network lane ingress, its ROB SRAM (MY,
                                        pins facing east), result queues and
                                        drain
   strip, under shards  below shard s   X1 queues, X2 arbiter, R1 station, root
                                        clock gate and its enable register
   strip, middle        x about 229     clock root, divider, reset
                                        synchronizers, AXI slave, scan ports
   strip, east end      below shard 3   host lane ingress, its ROB SRAM (R0,
                                        pins facing west), result queues and
                                        drain
   ===================  ==============  =========================================

6.2 Shard
---------

A shard's eight SRAMs stand in two rows of two banks. Banks 0 and 1 form the
south row and banks 2 and 3 the north row. The ``lo`` halves (line bits 0
to 127) of all banks face each other across the west channel and the
``hi`` halves (bits 128 to 255) across the east one, the even bank's SRAM
west of the odd bank's. In the north row the west SRAM of each channel is
mirrored (MY) and the east one is in R0, so their pins face a channel of
21.61 um between them. The south row is also mirrored in x (west R180, east
MX) and stands 24 nm lower, which keeps its pins on the M4 tracks. An
SRAM's read pins are in the lower 37 um of its edge, so the read pins of
both rows meet at the middle of the channel, and the south row's address
and clock pins face the band.

The channels are logic regions, not routing gaps. The west one holds the
low half of every bank's write data, read gating and bank mux, and the east
one the high half, so each bit is written and read in one channel. Up to
run 22 each bank's two halves faced one channel (banks 0 and 2 west, 1
and 3 east); the placer still built each bit's logic in one channel for all
banks, so half of every bank's write data crossed two SRAMs to its pins
(runs/22_shard_select_and_routed_balance.rst, section 5). A band about
14.6 um tall along the south edge holds the request side of S1 to S6, the
forwarding network and the update logic. The share of cells in each region
is checked in the density map of the first placement, and the band grows if
it is over.

The outline is set from the routed cell area. The routed shard is expected
at about 4,500 um2 of cells, which at 52% of the core less the SRAMs would
need 19,890 um2 of core. The outline goal of 20,300 to 21,300 um2 of die
sets the floor, so the core is 110.11 x 182.79 um and the die 111.19 x
184.41 um (20,504 um2). Utilization is then 51% at 4,500 um2, and the die
area goal holds it between 49% and 54% for any routed cell area that the
goal allows, which is the band that the project's target check applies.

Along the south edge a strip of 1.08 um holds the pins and no rows. Each
pin is a vertical wire on M3 or M5, 0.8 um long from the edge. The shard's
own wires on M1, M2, M4 and M6 stay above 0.44 um, and its abstract blocks
the top from those layers above 0.36 um and from M3 and M5 above the pins,
so the top reaches a pin by a via below 0.36 um and the shard by one above
0.44 um. In run 13 the first row's VSS rail and its vias stood at 0.54 um,
where 14 pin wires shorted to them.

6.3 Pins
--------

The pins are placed by side as listed below. The top's pins stay within the
strip's height on the west and east edges.

.. table:: Pins by side

   ===============  ======  ============================================  ======
   Side             Layers  Pins                                          Count
   ===============  ======  ============================================  ======
   west             M4, M6  ``net_`` lane                                 244
   east             M4, M6  ``host_`` lane                                244
   south, middle    M5, M7  ``clk``, ``rst_n``, ``axi_rst_n``,            158
                            ``axi_phase``, ``s_axi_``, ``scan_en``,
                            ``test_mode``, ``scan_in``, ``scan_out``
   shard, south     M5      every signal pin, clock in the middle         323
   ===============  ======  ============================================  ======

A shard pin is reached from the strip register below it, so the shard's
signal pins line up with the X2 launch registers and the R1 station. The
shard has no pins on its other edges.

6.4 Routing layers
------------------

The shards route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power.

7. Power grid
=============

The power grid has the layers listed below.

.. table:: Power grid

   =====  =============  ======================================================
   Level  Layers         Use
   =====  =============  ======================================================
   shard  M1             rails
   shard  M5, M6         straps, M5 straps over the SRAMs landing on their M4
                         supply pins
   shard  M6             supply pins of the partition (its M6 straps)
   top    M1             rails in the strip
   top    M5, M6         straps in the strip
   top    M7             straps over the strip, the channels and the shards,
                         joined by vias to the shards' M6 pins
   top    M8, M9         mesh over the whole die
   =====  =============  ======================================================

The supply enters at bump sites on a 50 um grid for each rail, each modelled
by points on the M9 straps under a 16 um pad. The die therefore has about 36
sites per rail (estimate). Static IR drop may be 3% per rail in all. Because
the drops of the two levels add, the budget is split as 2.0% for the top and
1.0% inside a shard. The analysis uses 3.0 mW for each 256x128 SRAM and 1.5 mW
for each 128x64 SRAM (estimates) and the activity of the workload run.
Sign-off adds the 1.5 mW to the register file's Liberty power, so each
register file draws 8.1 mW in its 8.4 x 33.6 um, and the two strip ends are
the hot spots of the top.

The top's straps above M6 are listed below (um, offsets from the core's
lower-left corner, VSS strap first). M8 and M9 carry no signals, so their
straps are the widest that the DRC deck allows (2 um), with the 1 um of
space that straps of that length need. Via arrays are set to cut pitches of
0.078 um on V6 and V7 and 0.114 um on V8, which keep the deck's cut
spacing.

.. table:: Top straps above M6

   =====  =====  =====  ==========  =============================================
   Layer  Width  Pitch  Offset      Place
   =====  =====  =====  ==========  =============================================
   M7     0.544  5.4    1.35        strip and channels, VDD 2.7 after VSS
   M7     0.544  5.4    from shard  over each shard, a VSS and VDD pair 0.7 apart
                        middle      either side of its middle
   M8     2.0    6.0    1.0         whole core, VDD 3.0 after VSS
   M9     2.0    6.0    1.0         whole core, VDD 3.0 after VSS, supply pins
   =====  =====  =====  ==========  =============================================

The analysis feeds each M6 pin of the shard abstract at the middle of its
length, so the pair of M7 straps over the middle keeps that feed short.
The M7 straps take 27% of the M7 tracks in the strip, where routing uses
well under 1% of M7, and the same share over the shards, where the top
routes nothing. A bump pad feeds every M9 strap of its rail that lies wholly
under it, which is two or three straps at this pitch.

The grid of run 13 (M7 at 10.8 um, M8 and M9 1.6 um wide at 25 um) read
4.23% on VDD and 7.42% on VSS (Cutbank-CTU run table, run 13). Both rails
had the same straps and nearly the same number of vias, so the difference
came from the bump sites. VDD has a row of bumps at y = 25 um across the
strip, and one at (25, 25) um beside the network lane's register file. The
nearest VSS bumps are at y = 50 um, above the strip, and the first VSS
column is at x = 50 um, so all of the strip's VSS current (44 mW of cells
and register files) crossed 10 to 45 um of the sparse mesh. With the
two bump grids swapped, the same layout read 6.21% on VDD and 4.54% on VSS.
The M9 straps added a little, since a VSS bump landed on a strap 7.7 um from
its centre against 4.8 um for VDD.

The grid above reads 1.50% on VDD and 1.59% on VSS for the 472.5 x 226.0 um
die, with the cells of run 13 moved onto it and 58.8 mW a shard, and 1.12%
and 1.61% on the die of run 13 (estimates). The worst points remain the
register files and the cells at the strip ends, where the nearest bump of
one rail is 25 to 35 um away.

8. Scan
=======

Scan is full scan with the kit's SDFH flops, which have no asynchronous
reset, so every flop that has a reset has a synchronous one. The
synchronizers' first stages have no reset. Each shard has 4 chains
and the top 4, so the top has 20 scan inputs and 20 scan outputs (Cutbank-CTU
interface datasheet, section 10). The shard's scan ports are declared in its
RTL and its chains are stitched inside the partition. In mode shift, every
clock gate passes every pulse through its test enable, so one clock reaches
every flop, those of the AXI slave included.

A shard chain holds about 1,200 flops and a top chain about 4,000 (estimates
from section 5). The top's chains therefore set the shift length, about
40 us per pattern at 100 MHz.

9. Sizes
========

The main sizes follow from the SRAM outlines in the kit's LEF
(``fakeram_256x128`` is 16.72 x 84.0 um and ``fakeregfile_128x64`` is
8.36 x 33.6 um) and from the plan above. Figures marked as estimates are
replaced by the counts of the first synthesis and placement, which are
recorded in runs/.

.. table:: Sizes

   =======================  ===============  ===================================
   Figure                   Value            Derivation
   =======================  ===============  ===================================
   shard width              109 um           4 x 16.72 + 2 x 19 = 104.9 um, plus
                                             about 4 um of halo at the edges and
                                             between the banks
   shard height             184 um           2 x 84 + 14 (band) = 182 um, plus
                                             about 2 um of halo
   shard placeable area     7,900 um2        channels 4 x 19 x 84 = 6,384, band
                                             14 x 109 = 1,526
   shard cell area          4,100 um2        52% of 7,900 (target at RTL
                                             freeze)
   shard cells              about 20,200     corrected from the first
                                             synthesis at ``WB_DEPTH`` 12
                                             (estimate 23,000), 8 SRAMs
   die width                458 um           4 x 109 + 3 x 6 = 454 um, plus
                                             2 um at each end
   die height               226 um           184 + 40 (strip) + 2 um
   strip height             36 to 40 um      see below
   top flops                about 16,400     corrected from the first
                                             synthesis, by unit below
   top cells                about 34,700     corrected from the first
                                             synthesis (estimate 16,000),
                                             2 SRAMs
   strip cell area          about 6,800 um2  16,000 x 0.36 um2 (SDFHx1) plus
                                             about 1,000 um2 of gates (estimate)
   =======================  ===============  ===================================

The first synthesis and placement replaced the estimates as follows (run 05
in the Cutbank-CTU run table, and run 09 where marked). ``WB_DEPTH`` is 12, the depth within 4 to 12 that comes
nearest the shard estimate, since depth 8 gave only 17,193 cells.

.. table:: Measured sizes

   =======================  ===================  ===========================
   Figure                   Planned              Measured
   =======================  ===================  ===========================
   shard outline            109 x 184 um         107.24 x 183.87 um (run 09)
   shard SRAM channels      19 um                19.64 um (run 09)
   shard cells              23,000               19,988 at synthesis,
                                                 21,749 placed
   shard flops              about 4,700          6,149
   die                      458 x 226 um         442.91 x 225.45 um
   shard channels (top)     6 um                 6.37 um
   strip height             36 to 40 um          38.88 um
   top cells                about 26,000         34,676 at synthesis
   top flops                about 16,000         16,445
   =======================  ===================  ===========================

The die is 2.0 times as wide as tall. The 6 um shard channels are well inside
the 12 um allowed, and they carry no top logic.

The top's flops fall into its units as follows (synthesis of the lane port
register change, 16,445 flops, 35,960 cells).

.. table:: Top flops by unit

   ==================================  =====
   Unit                                Flops
   ==================================  =====
   request crossbar (X1 queues)        7,868
   result crossbar (stations, R2)      5,096
   shard launch registers (X2)         784
   network lane ingress                568
   host lane ingress                   568
   lane result and launch registers    566
   network reorder buffer              337
   host reorder buffer                 337
   AXI slave and registers             211
   shard register bus and wake         40
   clock and reset                     28
   other control                       42
   ==================================  =====

The crossbars hold 79% of the flops, as section 1 expects from the queue and
station depths.

The strip's height is set by four things. At the middle about 700 crossbar
wires run east and west: the two 195-bit request buses of the lanes, four
72-bit result buses, and their valids and credits. On M4 and M6 (pitches 48 and 64 nm) that is 36.5
tracks per um, so at half use the wires need 700 / 18.2 = 38 um. The ROB
SRAMs are 33.6 um tall and need about 36 um with their halos. Each lane has
244 pins, which on every second track of M4 and M6 fill only about 13 um of
the edge. The top's cells, about 6,800 um2 in about 15,900 um2 of strip
(458 x 36 less the two ROB SRAMs), come to about 43%. The strip is therefore
40 um from the south edge to the shard row, of which about 36 um holds rows
of cells after the pin margin and the keep-out along the shards.

The top's first estimate of 16,000 cells is exceeded, since its buffers alone
are about 16,000 flops. The specification's limit plans 32,000 cells for the
top's own logic, and sign-off allows up to 48,000 with buffers and ties
aside. Run 13's top counted 32,931 cells by that measure.

Utilization is counted as standard-cell area (taps and ties included, fill
and decap excluded) over the core area less the SRAM footprints and their
halos. The project's floorplan check measures it, and the shard outline is
set to give 52% by this count at RTL freeze. Sign-off's ``utilisation_pct``
counts cells, taps and macros over the whole core. For the shard that is
(4,100 + 8 x 1,404) / 20,056 = 77% if the core fills the outline, and a little
more inside the core margin, so it reads about 80%.

10. Verification
================

The shard pipeline and the crossbar and reorder-buffer protocol are
model-checked in Murphi before their RTL, at the smallest size at which two
requests collide on a line and on a bank. The message model covers lanes,
credits, shards and reorder buffers. The pipeline model covers the shard
cycle by cycle, with the write-back buffer, the forwarding and the bank
scheduler. ``make model`` runs both.

The self-checking testbench is written from the Cutbank-CTU interface
datasheet, separately from the RTL. Its runs are workload (sustained uniform
traffic, which also gives the activity for power), one_shard (both lanes on
one shard), latency (one request at a time), idle, one_bank, same_flows (both
lanes on the same flows), same_line_spacing (same-line and colliding-key
requests at every spacing), backpressure (result ports held not ready), axi
(accesses to idle shards and across core resets) and resets (each reset alone
and both together, in mid-traffic).

The workload run prints ``FIGURE lane_throughput_pct N``, the lower lane's
accepted requests per cycle in percent, rounded down. The one_shard run
prints ``FIGURE shard_throughput_pct N``, and the latency run prints
``FIGURE latency_cycles N``, the largest number of cycles from acceptance to
result valid. Each figure is printed only by its own run.
