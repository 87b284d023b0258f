.. ==========================================================================
.. 25_shard_port_and_drain_mends.rst  Shard run 25
.. ==========================================================================

==========================================================================
Run 25: the shard with its port and drain mends
==========================================================================

1. Result
=========

Run 25 rebuilt the shard from synthesis at commit 77dfd6a, which mends
three faults of the shard's ports and write-back drain (section 2.1), in
the flow of run 24 unchanged. The shard came out of detailed routing with
setup met on the extracted wires for the first time (+1.1 ps at SS, no
failing endpoint), with hold at -16.3 ps at SS and -38.6 ps at FF (87
endpoints, TNS -640.8 ps), 40 slew pins and 7 router markers. The
sign-off command on that routed database, without the post-route repair,
gave SIGNOFF FAIL with 23 checks passed (section 3.2). The post-route
repair was still rerouting its first round when the run was stopped, so
the run has no shard views and the top was not built on them. The top's
RTL changes of this run (sections 2.2 and 2.3) were taken through
synthesis and the clock-gate stage only.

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
port is already timed against ``core_clk`` with the control inputs'
375 ps budget, so the new path needs no constraint.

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

The repair's first round balanced the clock leaves, repaired slew (40
to 16 pins), then hold, which took setup on its estimate to -101.9 ps,
and two setup passes, and was legalised at +6.9 ps of setup with hold met
at both corners (+8.4 ps SS, +1.3 ps FF) and 2 slew pins, on 1,235
changed cells (1,040 HB4 hold cells) and 5,147 nets to reroute. Its
reroute reported 29,401 violations in its first pass and was still
converging when the run was stopped.

4. Top
======

The top was not built in this run, because the shard's views come from
its repaired database. Its RTL changes were checked through synthesis and
the clock-gate stage on views of a placed shard (section 2.3).

5. Not run
==========

- The shard's post-route repair to its end, its final stage, views and
  sign-off in the flow's own order.
- The top's layout on the new shard views, flat timing, the clock report
  with the late-arrival rule, and the hand-off views.
- The top-level drain and test-enable cases run on RTL only (section
  2.5), so no gate-level or mutant run sees them.

The mutant draw of the new RTL has four top survivors: 24, 98 and 108 of
before, and 6, which inverts bit 2 of the shard release counter's
increment. From its reset value of 0 the mutated counter steps through
5, 2, 7, 4, 1 and 6, and so reaches 6 after the same six edges as the
true count, so the gate's hold lasts equally long and no test can tell
them apart. The shard's survivors are the three of run 23.
