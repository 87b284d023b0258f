.. ==========================================================================
.. 25_shard_port_and_drain_mends.rst  Shard run 25
.. ==========================================================================

==========================================================================
Run 25: the shard with its port and drain mends
==========================================================================

1. Result
=========

Run 25 is the first layout of both levels with the RTL as it stands. It
rebuilt the shard from synthesis at commit 77dfd6a, which mends three
faults of the shard's ports and write-back drain (section 2.1), in the
flow of run 24 unchanged, and the top on the new shard's views with the
AXI slave's and the clock gates' mends (sections 2.2 and 2.3). The shard
came out of detailed routing with setup met on the extracted wires for
the first time (+1.1 ps at SS), but with hold at -38.6 ps at FF. Its
post-route repair met hold at every corner, and its reroutes took setup
to -127.3 ps with 123 slew pins at SS (sections 3.3 and 3.4). The top
routed with no violation after ``axi_rst_n`` was counted from
``axi_clk`` (section 4.3), and came out of its post-route repair at
-74.2 ps of setup at SS on the extracted wires (section 4.5).

Both levels are SIGNOFF OPEN in the sign-off runs of record (section
4.5). Routing, DRC, LVS, the bench, the gate-level runs, coverage,
mutants, equivalence and IR drop pass at both levels, and so does
cross-boundary hold. Setup and slew stay open at both levels, with hold
at the top's scan and AXI inputs and the top's clock-pin slew on one
leaf. The shard's tree now sets its flops 423 to 488 ps behind its clock
pin, about 125 ps more than in run 19, so skew (220.4 ps) and insertion
delay (745.8 ps late at SS) miss by more than before (section 4.6).

2. Changes before the run
=========================

2.1 Shard input skid, busy and idle drain
-----------------------------------------

Three faults of the shard against its own port rules (interface
datasheet, section 3.2) and the plan's drain rule (implementation plan,
section 4) were mended in commit 77dfd6a.

- The skid's second entry loaded ``req_data`` whenever S1 held and the
  count after the pop was not zero. With both entries held and S1 holding
  again, no push can land, yet the held request was overwritten by
  whatever word stood on ``req_data``, and a result came for a request
  that was never sent. The entry now loads only when the count after the
  pop is one.
- ``busy`` was registered from the valids of S2 to S4, so it fell in the
  cycle in which ``rsp_valid`` carried the last result. A top that stops
  the clock on ``busy`` would have held ``rsp_valid`` high. S5's valid is
  now in the term.
- The write-back buffer's drain choice leaves out the entry of the line
  that S4 carries, so that S5 can merge into it. The match used S4's line
  without its valid, and when the pipeline emptied S4's request register
  kept the last line, so that line's entry never drained and ``busy``
  stayed high with the shard idle. The match now takes S4's valid, which
  is a flop.

The top's launch register holds ``req_data`` between launches and its
enable register adds a cycle, so neither of the first two showed at the
top. The third did, as a root gate that never closed after a burst on one
key.

2.2 AXI slave at reset entry
----------------------------

The slave's readies are closed by the synchronized reset, two
``axi_clk`` edges behind the pin, so a write presented at the first edge
that sampled ``axi_rst_n`` low was taken, reached the core side before
the distributed reset cleared the slave, and cleared LANE_CONTROL.
``bvalid`` and ``rvalid`` were cleared only by the distributed reset and
stayed high for two edges after the readies fell. The channels are now
taken only at an edge that samples ``axi_rst_n`` high, and both response
valids are closed with the readies (commit 41beb53). The ``axi_rst_n``
port was then timed against ``core_clk`` with the control inputs'
375 ps budget, which made the new path fail at the top; it is now timed
against ``axi_clk``, where it is sampled (commit 53a7c93, section 4.3).

2.3 Clock-gate test enables
---------------------------

The divider gate and the four shard root gates took ``test_mode |
scan_en`` as their test enable in the RTL, while the top's clock-gate
stage moved every gate's SE to ``test_mode``. RTL and netlist therefore
differed with ``scan_en`` at 1 and ``test_mode`` at 0, a state that no
mode uses. The RTL now ties all five to ``test_mode``, as the plan states
(commit 41beb53). The stage moves only an SE that a tie cell holds and
stops on any other. On the RTL before the change it stopped as intended::

   Error: clock_gates.tcl, 48 clock gate u_clock_reset.u_axi_gate.u_cell:
   SE is on neither test_mode nor a tie cell

and on the new RTL it moved 179 of 184 gates, the five wrappers being
already on ``test_mode``.

2.4 Insertion delay with its OCV
--------------------------------

The clock report, the target check and the clock, hold and power report
took a sink's latency as the midpoint of its early and late arrival,
which with the constraints' symmetric derates is the latency without
OCV. Insertion delay is now judged on the latest late arrival at SS with
5% OCV (commit 85ad451). Run 19's latest sink, 591.5 ps at the midpoint,
is about 621 ps late, so that run's insertion misses the 600 ps limit;
signoff/pending and the README say so until a top is measured again.

2.5 Bench cases
---------------

Commit ed14504 adds a shard driven directly by the bench beside the top,
clocked only in the ``one_bank`` run, with random words on ``req_data``
while ``req_valid`` is low and every result checked against the reference
model. Its cases are a skid case at full rate on one bank, ``busy`` from
the sampled request through its result, and an idle drain with
``req_data`` holding the last word. The AXI checks require both response
valids low from the second ``axi_clk`` edge that samples ``axi_rst_n``
low, and four cases present or take a read or a write at reset entry.
The sign-off's design check refuses a bench that reaches inside the
design, so the top-level drain case (an insert and twelve updates of one
key, after which every shard's ``busy`` must fall and its clock stop) and
the test-enable case (``scan_en`` at 1 and ``test_mode`` at 0 for eight
cycles, in which a stopped shard clock stays stopped and ``axi_clk``
keeps its divide) are in the four-state run, which reads RTL only. Each
case failed on the RTL of commit 5c60167 and passes on the new RTL:

.. code-block:: text

   direct shard result lane 1 tag 117 ..., expected lane 0 tag 14 ...
   direct shard busy 0 with 1 requests awaiting results
   case shard_idle_drain: direct shard busy still high 40 cycles after its last result
   idle drain: shard busy 0001 still high 40 cycles after the last result
   AXI response valids 01 (b r) high after 2 axi_clk edges of AXI reset
   LANE_CONTROL read 00000000, expected 00000003
   scan enable: shard 1 clock had 8 edges in 8 cycles with scan_en 1 and test_mode 0

3. Shard
========

3.1 Synthesis to detailed route
-------------------------------

The flow was that of run 24: tree wires buffered at 40 um, setup repaired
on the global route, and detailed routing capped at 30 passes. The table
below gives the figures of each stage next to run 24's.

.. table:: Shard stages, runs 24 and 25

   ================================  ========================  ========================
   Stage                             Run 24                    Run 25
   ================================  ========================  ========================
   cells after placement             23,182                    23,425
   global route, SS setup before     -48.5 ps                  -64.4 ps (TNS -2,281 ps)
   global route, SS setup after      +6.3 ps (2 passes)        +9.8 ps (2 passes)
   global route, FF hold             -17.2 ps                  -36.7 ps (TNS -415 ps)
   global route overflow             0                         1
   detailed route                    30 passes, 92 min         30 passes, 184 min
   router markers                    8                         7
   extracted, SS setup               -26.1 ps (TNS -86.2)      +1.1 ps
   extracted, SS hold                -10.3 ps                  -16.3 ps
   extracted, FF hold                -18.9 ps                  -38.6 ps (TNS -640.8)
   slew pins (flow's count)          78                        40
   ================================  ========================  ========================

The worst setup path runs from ``u_pipe.lookup_row[4]_reg`` into
``u_pipe.s3_buffer_line[202]_reg`` and meets by 1.1 ps. The worst hold
path at FF runs from a write-buffer entry (``entry_line[2][506]``) into
the S3 forwarding line. The 7 markers are M3 spacing between signal
wires and VDD near x = 76.7 and 79.4 um. The detailed route took twice
run 24's time at the same thread count while other jobs shared the
machine, so its time is not comparable.

3.2 Sign-off of the routed database
-----------------------------------

To see which checks the new RTL and bench pass before the repair, the
final stage (``flow/shard/final.tcl``) and the GDS stream were run on a
copy of the routed database in place of the repaired one, outside the
flow's make order, and ``signoff run signoff/ctu_shard.toml`` was run on
the result at commit ed14504::

   SIGNOFF FAIL ctu_shard (not signed off): 23 passed; failed: routing,
   slack, rebuilt, record; open: clocks, electrical

Bench (14 runs), gate-level simulation (22 runs on the synthesized and
final netlists from four starts), coverage, mutants, equivalence, RTL
match, crossings, DRC, LVS, IR drop, power, grid and placement pass. The
bench now also tests the directly driven shard, which the command reports
beside the four copies in the top. Setup passes at every corner, so the
command asks for the pending setup row to be removed; the row stays,
since run 19 remains the record. The failures are hold (-16.3 ps at SS,
1 endpoint; -20.3 ps at TT; -38.6 ps at FF, 87 endpoints), the 7 M3
spacing markers, clock-pin slew of 71.8 ps at TT on 17 write-buffer leaf
pins (``entry_line[0][60]_reg/CLK``), 38 slew pins at SS (worst 361.9 ps
at ``_27250_/C1``), the hand-off views, which were not built, and the
record, whose figures are run 19's. Cell area is 4,556 um2 and wire
length 357,100 um.

3.3 Post-route repair
---------------------

The repair was begun again from the routed database with ``make
shard-gds shard-views`` at commit db59ab2, whose shard flow is that of
77dfd6a. Its first round repeated the estimate of an earlier attempt,
which had been stopped in its reroute, figure for figure. The table below gives the
stage's own rows (``eco_timing.rpt``), on extracted wires for the routed
and rerouted rows and with placement estimates for changed nets on the
legalised ones.

.. table:: Shard post-route repair, run 25

   ==============================  ==========  ==========  =========  =====
   Row                             SS setup    SS hold     FF hold    Slew
   ==============================  ==========  ==========  =========  =====
   routed                          +1.1 ps     -16.3 ps    -38.6 ps   40
   round 1, legalised estimate     +6.9 ps     +8.4 ps     +1.3 ps    2
   round 1, rerouted               -113.4 ps   +9.7 ps     -1.0 ps    127
   round 2, legalised estimate     -100.8 ps   +9.7 ps     +4.8 ps    66
   round 2, rerouted               -127.3 ps   +8.8 ps     +2.7 ps    126
   ==============================  ==========  ==========  =========  =====

Round 1 changed 1,235 cells (1,040 HB4 hold cells, 122 BUFx2 and 33
larger buffers) and routed 5,151 nets again, which took 22 passes and
95 min on 8 threads and left no violation. Round 2 changed 246 cells and
routed 1,278 nets, in a second session after a pin lost its access point
(DRT-1231), and also left no violation. Hold cells grew from 1.42% to
4.04% of cell area. The stage ranks its candidates by their misses
(routed 7, round 1 four, round 2 two, both of them slew) and kept round 2.
The stage took 12,892 s.

3.4 Why the reroutes lose setup
-------------------------------

Round 1's worst rerouted paths run from the drain's line pick
(``u_pipe.u_write_buffer.drain_line_pick[9]_reg``) through a BUFx16f that
the round's slew repair put on the write-data select of bank 0's high
half (``wire9610``) into 32 OA222 multiplexers:

.. code-block:: text

   118.8  607.2 v u_pipe.u_write_buffer.drain_line_pick[9]_reg/QN (SDFHx3_ASAP7_75t_L)
    67.4  819.6 v wire9610/Y (BUFx16f_ASAP7_75t_R)
   365.6 1185.2 v _27192_/Y (OA222x2_ASAP7_75t_R)
                 -113.4   slack (VIOLATED)

The buffer's net was estimated at 24.4 fF of wire (39 fF at the repair's
scale of 1.6 for new nets) and routed at 66.6 fF, with about 620 ps of
slew at its loads. The 13 um net that feeds the buffer was estimated at
2.8 fF and routed at 13.8 fF. Both lie in the east channel (x = 72.3 to
93.9 um) at the junction of the two SRAM rows (y = 99.6 um). That is
where the global route left its one gcell of overflow (vertical, at 82.7,
99.2 um, 27 of 26 tracks) and where the route stage's 7 markers were
(x = 76.7 to 82.1 um, y = 96.9 to 114.5 um). Every wire that climbs the
channel from the south band to the north banks passes the junction, so
new nets there detour. Round 2 resized cells on those paths but cannot
shorten the wires, and its own reroute lost another 26 ps. Run 24's
first round lost its setup the same way, on a slew buffer on the lookup's
select tree. The write-data selects would have to meet slew before the
detailed route, and the junction would need vertical room. Neither has
been tried.

3.5 Sign-off of the repaired shard
----------------------------------

``make signoff`` (``scripts/signoff.sh``, RUN=25) ran the command with
``--record`` on the repaired shard as soon as its views were built::

   SIGNOFF FAIL ctu_shard (not signed off): 24 passed; failed: clocks,
   rebuilt; open: slack, electrical

The bench (14 runs), gate-level simulation (22 of 22), coverage (lines
100%, branches 98.7%), mutants (27 of 30, control 20 of 20), equivalence,
RTL match, crossings, routing (no violation and no short), DRC, LVS and
IR drop (VDD 0.45%, VSS 0.32%) pass. Hold passes at every corner in both
modes (+8.8 ps SS, +8.3 ps TT, +2.7 ps FF), and so does clock-pin slew
(51.2 ps at TT against 60 ps). Setup is open at -127.3 ps at SS (117 of
13,548 endpoints, TNS -6,623 ps, worst ``u_pipe.lookup_row[3]_reg`` into
``u_pipe.s3_buffer_line[222]_reg``), and slew at 123 pins at SS (worst
655.2 ps at ``_27221_/C1``, one of the OA222s of section 3.4). The clocks
check fails only because the pending row for the shard's clock-pin slew
has nothing under it, and the rebuilt check because the committed
hand-off views are run 19's. Cell area is 4,687.7 um2, wire length
369,380 um and power 60.76 mW in the workload run at TT. The command wrote
its figures to ``runs/signoff.csv`` in the build's clone. The sign-off of
record was run again once the top had been signed off (section 4.5).

4. Top
======

4.1 Trial on the routed shard's views
-------------------------------------

While the shard's repair ran, a top was built to global route at commit
db59ab2, outside the repository's build, on views written from the
routed shard of section 3.2. It came out with no overflow at -82.2 ps of
setup at SS (TNS -15,544 ps) and -66.9 ps of hold at FF. The worst setup
paths run from the shards' outputs into the request crossbar's select
copies (``u_request_xbar.g_select[0].select_copy[16]_reg``, -82.2 ps).
Run 24's trial top had led with the result crossbar's arbiter at
-53.2 ps. The AXI mend of section 2.2 adds a path from the
``axi_rst_n`` pin, an input on ``core_clk`` with the 375 ps budget, into
the slave's channel logic on ``axi_clk``. At global route it missed setup
by 23.2 ps behind four hold cells of 59 to 130 ps each. Hold needs such
delay there, since at FF the slave's flops see their clock 144 ps after
the ``core_clk`` reference pin, chosen nearest the mean arrival, that the
input delay is taken from (447.1 against 302.8 ps), and the worst FF
hold path (-66.9 ps) is the same pin into the AXI reset synchronizer. The trial's detailed route was stopped
after its first pass (42,419 violations in 50 min on 6 threads) to leave
the machine to the shard.

4.2 Top on the repaired shard's views
-------------------------------------

``make signoff`` built the top on the repaired shard's views after the
shard's sign-off had started, with the shard's insertion delay read from
its views as 451.4 ps. That build was stopped at the start of its
detailed route for the constraint change of section 4.3. The table below gives the flow's
own figures of its tree and global-route stages next to the trial's.

.. table:: Top to global route, run 25

   ==========================  ======================  ======================
   Stage                       Trial (unrepaired)      Run 25 (repaired)
   ==========================  ======================  ======================
   tree, SS setup              -102.1 ps               -105.6 ps
   tree, FF hold               -61.6 ps                -1.9 ps
   global route, SS setup      -82.2 ps (TNS -15,544)  -123.6 ps (TNS -12,250)
   global route, FF hold       -66.9 ps                -4.9 ps
   global route, SS hold       -80.2 ps                +3.6 ps
   global route overflow       0                       0
   global route wire           819,885 um              821,192 um
   ==========================  ======================  ======================

Its worst setup path at global route is the ``axi_rst_n`` path of section
4.1, now behind five hold cells of 363 ps in all:

.. code-block:: text

   375.0 1829.5 v input external delay
   100.1 2145.0 v hold20922/Y (HB2xp67_ASAP7_75t_R)
    94.1 2239.1 ^ _42060_/Y (NAND3x1_ASAP7_75t_R)
    54.6 2359.2 v hold16699/Y (HB2xp67_ASAP7_75t_R)
                 -123.6   slack (VIOLATED)

The worst ``core_clk`` path, -67.3 ps, runs from ``u_shard3`` into the
clock-gating check of a root gate.

4.3 The AXI reset pin counted from axi_clk
------------------------------------------

The interface datasheet (section 2.2) has ``axi_rst_n`` sampled on
``axi_clk``, and every register that reads the pin is an ``axi_clk``
register: the AXI reset synchronizer and, since the mend of section 2.2,
the slave's channel takes. Counted from the ``core_clk`` reference pin,
its hold at FF needed the divider gate's latency in hold cells, and those
cells took the setup budget at SS. Commit 53a7c93 counts the pin from the
``axi_clk`` reference pin, as the ``s_axi_`` inputs are, with the reset
ports' 375 ps budget of the specification's limits unchanged. Read on the
global-route database of section 4.2 with the new constraints, the path
met setup by 620.5 ps, hold cells included, and hold by 189.2 ps on its
worst hold path, into the enable of an ``axi_clk`` clock gate; the
database's worst setup path became the host lane's reorder buffer
(``u_host_rob.done[69]_reg``) at -67.3 ps. Both figures are OpenROAD's
on the global-route estimate of that database, read outside the flow.

Restarted with the new constraints, ``make`` rebuilt the top from its
tree stage only: the floorplan came out byte for byte as before, and the
power grid, scan, clock-gate and placement stages did not list the
constraints or the shard's views among their inputs, although each opens
its checkpoint with both and placement is timing-driven. Commit a8b45ec
adds them, and the top was built again from its floorplan:

.. table:: Top to global route with axi_rst_n on axi_clk, run 25

   ==========================  ========================  ======================
   Stage                       Section 4.2               With commit a8b45ec
   ==========================  ========================  ======================
   tree, SS setup              -105.6 ps                 -105.6 ps
   tree, FF hold               -1.9 ps                   -1.9 ps
   global route, SS setup      -123.6 ps (TNS -12,250)   -62.6 ps (TNS -10,157)
   global route, FF hold       -4.9 ps                   -10.8 ps
   global route, SS hold       +3.6 ps                   +2.4 ps
   global route overflow       0                         0
   global route wire           821,192 um                821,376 um
   ==========================  ========================  ======================

At the tree stage both lead with the same path, ``u_shard0`` into the
clock-gating check of a root gate (-105.6 ps), ahead of the shards' read
data into the slave's ``core_response_data``. At global route the worst
path runs from ``u_shard1`` into the request crossbar's select copies
(``u_request_xbar.g_select[4].select_copy[19]_reg``, -62.6 ps), then
``u_shard3`` into the root gate's check (-61.8 ps).

4.4 Detailed route and post-route repair of the top
---------------------------------------------------

The same ``make signoff`` went on to the top's detailed route (no
violation left), its post-route repair and its final stage and GDS;
the top's layout step passed after 20,985 s in all. The repair's own rows
(``eco.rpt``), on the extracted wires for the routed row and with
estimates for changed nets after it:

.. table:: Top post-route repair, run 25

   ================================  ======================  ===================  =====
   Row                               SS setup                FF hold              Slew
   ================================  ======================  ===================  =====
   routed                            -89.7 ps (TNS -13,316)  -12.2 ps (TNS -70)   47
   setup repaired                    -13.8 ps (TNS -63)      -19.0 ps             3
   hold repaired                     -13.8 ps                -12.2 ps             3
   shard inputs padded, 3 rounds     -13.8 ps (TNS -65)      -5.9 ps (TNS -6.5)   6
   ================================  ======================  ===================  =====

It changed 1,913 cells and added 20 port buffers, took 9,112 s, and
its reroute left no violation. The final stage and the GDS followed.

4.5 Sign-off of both levels
---------------------------

The same ``make signoff`` was resumed after the top's GDS with every
layout stage up to date: the top's hand-off views, its sign-off with
``--record``, its release run, the clock report, the target check, the
scan runs, the four-state runs and flat timing. The top's first sign-off
ran with signoff/pending and handoff/ still at run 19::

   SIGNOFF FAIL ctu_top (not signed off): 22 passed; failed: routing, drc,
   clocks, rebuilt; open: slack, electrical, levels

Routing and DRC failed only on the pending rows of run 19's markers, which
now have nothing under them, and rebuilt on run 19's views. signoff/pending
and handoff/ were then brought to run 25, and both levels were signed off
again on the same databases with ``--record`` at commit ce32d55:

.. code-block:: text

   SIGNOFF OPEN ctu_shard (not signed off): 27 passed; open: slack,
   electrical
   SIGNOFF OPEN ctu_top (not signed off): 26 passed; open: slack, clocks,
   electrical, levels

The top's extracted figures against run 19's:

.. table:: Top sign-off, runs 19 and 25

   =========================  =========================  ==========================
   Item                       Run 19                     Run 25
   =========================  =========================  ==========================
   setup, func SS             -114.5 ps (121 endpoints)  -74.2 ps (138, TNS -2,458)
   setup, func TT and FF      +100.5, +173.2 ps          +97.6, +159.3 ps
   output setup, func SS      -5.0 ps (2)                -16.1 ps (3)
   hold, func SS, TT, FF      -2.9, -3.6, -7.0 ps        +11.8, +11.0, -18.1 ps
   hold, shift SS, TT, FF     -2.9, -3.6, -7.0 ps        -49.5, -28.9, -24.7 ps
   slew pins over 320 ps, SS  65 (worst 487.3 ps)        8 (worst 366.4 ps)
   clock-pin slew, TT         51.9 ps                    89.1 ps (3 pins)
   router and DRC markers     4 and 2                    none
   IR drop, VDD and VSS       1.80%, 1.78%               1.61%, 1.87%
   cell area                  9,819 um2                  10,182 um2
   =========================  =========================  ==========================

The worst setup path runs from the result crossbar's queue count
(``u_result_xbar.queue_count[0][9]_reg``) to the network lane's write data
(``net_write_data[25]_reg``) across the strip, with three 10x and 12x
buffers in series on its one long wire (121 and 103 ps for the last two),
and is captured 89 ps ahead of its launch in the top's tree. The FF hold
misses are the ``scan_in`` ports into the shards' ``scan_in`` pins, the
worst ``scan_in[15]`` into ``u_shard2/scan_in[3]``, against the input
hold of the shard's views. In shift mode the AXI inputs miss hold, the
worst ``s_axi_wvalid`` into ``u_axi_regs.w_held_reg``, because the slave's
flops sit at the late end of the tree (``axi_clk`` flops 680 ps at the
midpoint at SS) while the shift constraints count every input from the
clock's mean arrival (570 ps). The clock-pin slew is on one leaf of three
sinks that ``wire15350`` drives, whose load ``net_allocate_tag[2]_reg``
stands 119 um away. The worst slew pin is a hold buffer (``hold23082``)
118 um from its driver on ``shard_req_data[592]``.

The shard's release run (``--release``) at commit ce32d55 failed on
slack and electrical with 28 checks passed. The top's first release run
was stopped by the kernel's out-of-memory killer while three sign-off
runs shared the machine, and was started again with four jobs. It
failed on slack, clocks, electrical and levels with 27 checks passed. The scan shift
simulation passed at both levels (4 of 4 shard chains, 20 of 20 top
chains) and with injected faults, and both four-state runs passed.

4.6 Skew and insertion delay
----------------------------

The clock report reads both final netlists and SPEF flat, at SS and FF
with 5% OCV. The shard's tree sets its flops 423 to 488 ps behind its
clock pin at the midpoint at SS, against 277 to 376 ps in run 19, and
its views give the top an insertion delay of 451.4 ps (section 4.2). The
cross-boundary hold path of the report shows where it goes in
``u_shard3``, in early arrivals at SS: three wire buffers between the
clock pin and the tree's root buffer (71.2 ps), four delay buffers ahead
of the first leaf (75.1 ps), and on a gated branch a chain of seven delay
buffers (127.3 ps) that balances it against the other leaves. Run 24
buffered every tree wire over 40 um, which narrowed the shard's flop
spread (65 ps at SS against 99 ps in run 19) and added buffers on every
long branch.

.. code-block:: text

   set                           sinks      min     mean      max     skew    early     late
   core_clk flops and SRAMs      41467    473.2    622.8    693.5    220.4    440.2    745.8
   core_clk top level            16579    473.2    569.6    604.2    131.1    440.2    648.3
   core_clk shards               24888    626.5    658.2    693.5     67.1    579.4    745.8
   axi_clk flops                    82    674.2    680.0    687.0     12.7    617.9    746.5

The top's tree put its own sinks at 569.6 ps on average and the shards'
clock pins at 203.5 to 205.8 ps, so the shards' sinks end 89 ps later on
average than the top's, and the top's spread of 131.1 ps adds to it. The
skew over both levels is 220.4 ps at SS and 157.5 ps at FF against
100 ps. Insertion delay, now judged on the late arrival at SS with 5% OCV
(section 2.4), is 745.8 ps on ``core_clk`` against 600 ps and 746.5 ps on
``axi_clk`` against 714 ps. At FF both pass (487.0 and 412.5 ps). The
plan's budget gives the shard 365 ps from its pin to its flops' mean;
meeting it would need the delay chains out of the shard's tree and the
top's sinks moved to the shards' mean, and that is a new layout of both
levels. Cross-boundary hold is met: +91.9 ps at SS and +5.8 ps at FF.

4.7 Flat timing and targets
---------------------------

Flat timing reads both levels' final netlists and SPEF in one session per
mode and corner:

.. code-block:: text

   session    check    worst ps       TNS ps  failing endpoints
   func_SS    setup      -127.3     -29919.5      643     88189
   func_SS    hold          8.9          0.0        0     88189
   func_FF    setup       108.9          0.0        0     88189
   func_FF    hold         -1.0         -1.0        1     88189
   shift_SS   hold         -0.5         -0.5        1     88188
   shift_FF   hold         -1.0         -1.0        1     88188

The worst setup path is the shard's own (``lookup_row[3]`` into
``s3_buffer_line[222]`` in ``u_shard0``). At FF the one hold miss is the
host reorder buffer's output register into ``host_rsp_data[15]``. The
AXI inputs' shift hold comes out at -0.5 ps in flat timing and at
-49.5 ps in the top's sign-off, and the difference was not traced.

The target check gave 14 of 19 figures passing. It fails on skew and
insertion as above and on idle power: 16.35% of full load (13.766 of
84.181 mW, standard cells at SS) against 15%, the top at 29.97% of its
own full load and the shards at 9.19% (run 19: 15.93%, 30.22% and
7.75%). Shard utilization is 53.6%, hold buffers 4.04% of the shard's
cell area and 5.20% of the top's, SLVT 19.99% and 6.62% of cells.

5. Not run
==========

- The top-level drain and test-enable cases run on RTL only (section
  2.5), so no gate-level or mutant run sees them.
- The split of the idle power between the top's gated and ungated trees
  was not measured in this run.

The mutant draw of the new RTL has four top survivors: 24, 98 and 108 of
before, and 6, which inverts bit 2 of the shard release counter's
increment. From its reset value of 0 the mutated counter steps through
5, 2, 7, 4, 1 and 6, and so reaches 6 after the same six edges as the
true count, so the gate's hold lasts equally long and no test can tell
them apart. The shard's survivors are the three of run 23.
