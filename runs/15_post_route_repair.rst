.. ==========================================================================
.. 15_post_route_repair.rst  Post-route repair of the shard, top rebuilt
.. ==========================================================================

==================================================
Run 15: shard post-route repair, top rebuilt
==================================================

1. Result
=========

Run 15 puts the shard through the new post-route repair stage and
rebuilds the top from synthesis against it. The shard starts from run
14a's detailed route. Run 14b's RTL change (commit 4ff62a7) had not routed
after 2 h 20 min, so commit 30e44ed returns the RTL to run 14a's, whose
flow scripts equal those of this run up to detailed routing. Synthesis,
floorplan, placement, tree and global route were run again in build/ and
matched run 14a's (same synthesized netlist checksum, same global-route
figures), and run 14a's route.odb was taken in with the checksums of its
inputs. The repair stage (commit 5aff6d5), final stage, views and the
shard's sign-off then ran in build/.

The top was built with ``make top-route`` against run 14a's shard views,
which have the same clock tree and pins as run 15's, while the shard was
being repaired. Its post-route repair, final stage and GDS then ran against
run 15's shard views with ``make -o build/ctu_top/route.odb top-gds``, so
that make did not rebuild the top from synthesis for the changed shard
Liberty. No ``make signoff`` was run; the steps of scripts/signoff.sh were
run one by one, with the commands in section 5.

.. table:: Shard, run 14a against run 15 (sign-off command, extracted, 5% OCV)

   ====================================  ======================  ======================
   Figure                                Run 14a                 Run 15
   ====================================  ======================  ======================
   setup SS, func                        -80.4 ps (629 ends)     -22.6 ps (32 ends)
   setup TT / FF                         met                     +135.5 / +203.7 ps
   hold SS / TT / FF, func               -26.7 / -22.1 / -24.6   +6.5 / +9.7 / +3.1 ps
   slew over 320 ps, SS / TT / FF        44 / 0 / 0 pins         5 / 3 / 7 pins
   clock-pin slew at TT                  74.8 ps, 22 pins        75.4 ps, 25 pins
   routing, DRC, LVS                     clean                   clean
   IR drop VDD / VSS                     0.43% / 0.34%           0.44% / 0.34%
   cell area                             4,414 um2               4,488 um2
   hold cells, share of cell area        2.55%                   3.85%
   checks passed                         21                      25
   ====================================  ======================  ======================

2. Shard post-route repair
==========================

The stage reads route.odb with its extracted SPEF, one corner at a time,
and works in rounds. Each round repairs in a session of its own, places
only the changed cells, reroutes the changed nets and their neighbours
with the router held to 30 passes, extracts again and times both modes.
The first round repairs slew, then setup in up to four passes, then hold
with scan_en and test_mode free. A second round follows where the new
wires lost slack against the estimate; it only resizes for setup, and then
repairs hold again.

.. table:: Repair rounds, run 15 (ps; estimates on extracted wires with changed nets estimated)

   =======================  ===============  ========  =======  =======  =====
   Step                     SS setup (TNS)   FF setup  SS hold  FF hold  Slew
   =======================  ===============  ========  =======  =======  =====
   routed                   -80.4 (-14,080)  +195.7    -26.7    -24.6    44
   round 1, slew and setup  -32.8 (-554)     +227.4    -26.7    -24.6    1
   round 1, hold            -32.8 (-554)     +227.4    +5.0     +5.0     1
   round 1, rerouted        -92.1 (-8,454)   +194.4    +4.4     +0.3     32
   round 2, resized, hold   -3.5 (-3.5)      +224.2    +6.0     +5.0     6
   round 2, rerouted        -22.6 (-278)     +203.7    +6.5     +3.1     9
   =======================  ===============  ========  =======  =======  =====

Round 1 added 512 delay cells (HB4xp67) and 51 buffers and changed 943
cells in all; round 2 added 60 delay cells and changed 283 cells. Each
reroute ended with no violation. The stage took 3,656 s with the router
at 8 threads, and its router peaked near 17 GB in the trial that preceded
it.

The first reroute lost 59 ps of the estimated gain. The repair's buffers
and the 1,752 neighbouring nets whose wires were taken up came back
longer than their estimate, so the second round works by resizing only,
which the router cannot undo. The remaining 32 setup misses run from the
write buffer's entry rows into the S3 forwarding line, and the write-data
paths of run 14a now pass. The 25 clock pins over 60 ps of slew are on
write-buffer entry leaves; the stage does not touch clock nets.

The stage's own failure checks (a router count over the route stage's,
and a failing check that gets worse) were not shown failing on a bad
input in this run.

3. Placement experiments for the shard's global route
=====================================================

On run 14b's placement, global route left 171 gcells over: vertical ones
on M5 over the west column's SRAMs where the two SRAM rows meet (x 0 to
40 um, y 80 to 100 um), and horizontal ones on M6 at y = 100 um, where read
data from the east column crosses over the SRAMs to the west channel. Two
changes to the final placement were judged at global route.

.. table:: Final placement settings, run 14b's netlist

   ================================================  ========  ===========================
   Setting                                           Overflow  SS at global route
   ================================================  ========  ===========================
   density 0.55 (run 14b)                            171       -30.6 ps
   one site of padding each side, density 0.62       194       -36.7 ps
   routability from the global router's own map      none      placement stopped on a
                                                               floating-point exception
                                                               (twice)
   ================================================  ========  ===========================

Padding spreads the cells but does not change the demand over the SRAMs,
which comes from the nets that must cross them, and was not kept.

4. Top
======

The top was synthesized from the RTL of run 14 (the synthesized netlist
equals run 14's by checksum), placed with its lane port registers fixed at
the die edges, and its tree built against the shard's clock-pin latency of
371.1 ps mean from the shard's clock report.

.. table:: Top stages, run 15

   ==============================  ==============================================
   Stage                           Result
   ==============================  ==============================================
   tree, SS                        top flops 541.4 to 642.9 ps (101.5 ps), shard
                                   pins 198.2 to 198.9 ps, hold cells 2.85%
   tree, FF                        top flops 323.9 to 412.4 ps (88.5 ps)
   global route                    no overflow, SS -72.6 ps, FF hold -28.4 ps
   detailed route                  4,811 s, no violation
   post-route repair               4,121 s, no violation; 1,392 cells changed;
                                   estimate SS 0.0 ps, FF hold -4.1 ps
   final stage, flow's own timing  SS -87.3 ps (TNS -6,347.5), FF hold -21.5 ps
   ==============================  ==============================================

The repair's estimate did not survive its full reroute: the final stage's
worst setup paths run from ``u_net_lane.i2_target`` into the lane's port
registers at the west edge (-79.2 ps) and from the result crossbar's queue
counts into the ``net_write_data`` output registers (-87.3 ps), both over the
wires to registers fixed at the die edge.

The sign-off command on the top gave the figures below, against run 13's
(run 14's top was not routed).

.. table:: Top, run 13 against run 15 (sign-off command, extracted, 5% OCV)

   ====================================  ======================  ======================
   Figure                                Run 13                  Run 15
   ====================================  ======================  ======================
   setup SS                              -188.8 ps (59 ends)     -87.3 ps (329 ends)
   output setup SS                       met                     -39.3 ps (2 outputs)
   hold SS / TT / FF                     -2.1 / -4.1 / -7.9 ps   met / -7.2 / -21.0 ps
   port-register skew                    47.1 to 49.4 ps         passes
   clock-pin slew at TT                  190.3 ps, 112 pins      160.1 ps, 189 pins
   slew over 320 ps, SS                  18 pins                 27 pins
   IR drop VDD / VSS at bump sites       4.23% / 7.42%           1.64% / 2.06%   
   LVS shorts                            6                       0
   DRC markers                           22                      0
   ====================================  ======================  ======================

The ``macros`` check fails on one item: the top was floorplanned and
routed with run 14a's shard abstract, and after the repair the abstract's
obstructions on the six threshold-voltage layers and M1 to M6 span x =
0.037 to 111.161 um instead of 0.133 to 111.155 um, so the LEF that the
layout was made with differs from run 15's in 12 places. The cause of the
wider extent was not traced. The top's own post-route repair
passes its estimate (SS 0.0 ps) to a full reroute, after which setup read
-87.3 ps on the paths into the registers at the die edge.

Across both levels, the clock report reads core_clk skew 199.2 ps at SS
and 103.0 ps at FF, and insertion 690.5 ps at SS. The top's flops sit at
565.8 to 690.5 ps (mean 605.2 ps), the shards' sinks at 491.3 to 609.1 ps
(mean 550.9 ps). The top balanced its flops to the shard pin latency plus
371.1 ps, the mean of the shard's tree stage, but in the flat analysis the
shard's internal latency is 267.3 to 366.2 ps with a mean of 318.0 ps. The
shard's own sessions drive its ``clk`` port through the SDC's BUFx2 driver
(in all but the view-writing session), and that weak driver into the
clock root adds about 70 ps: the shard alone on its extracted wires, timed
by a trial addition to the final stage that was not kept, reads 339.7 to
438.1 ps, mean 390.1 ps, the same spread shifted by 72 ps. In the top, the
trunk's large buffers drive the pin. The 54 ps by which the top's flops run
late
against the shards' thus comes from the figure the top balances to, which
should be the shard's latency from its pin under a strong driver. The
shard pins themselves see 224.1 to 242.9 ps against 198 ps at the top's
tree stage. The worst cross-boundary hold paths are -12.0 ps at SS (``u_shard3/rsp_data[58]`` into the result
crossbar) and -2.0 ps at FF (``shard_req_data[361]`` into ``u_shard1``).

The target check passes shard utilization (51.4%), channels (6.32 um),
hold cells (shard 3.85%, top 3.49%) and SLVT (shard 10.42%, top 3.76%),
and fails idle power at 15.96% (11.890 of 74.487 mW), where the top idles
at 30.2% of its own full load and the shards at 7.8%.

The top's own flops spread 101.5 ps at SS after the tree (541.4 to
642.9 ps), with 96% of them between 550 and 590 ps. The late ones are the
host lane's holding and launch registers under three payload gates whose
flops lie along the south edge over up to 240 um: the builder's leaf
buffers stand up to 130 um from their flops, and those pins see up to
200 ps of slew. Two changes to the tree stage were tried on the placed top
against run 14a's views and withdrawn.

.. table:: Top tree trials, run 15 placement (SS, placement parasitics)

   ==================================================  ===============  ======  ======
   Tree stage                                          Top flops (ps)   SS      FF
   ==================================================  ===============  ======  ======
   as committed                                        541.4 to 642.9   101.5   88.5
   sinks clustered by 20 within 40 um                  no tree          -       -
   leaves over 40 um split into 30 um groups (140)     549.1 to 658.0   108.9   73.9
   ==================================================  ===============  ======  ======

With the sinks clustered by 20 within 40 um, the trim's latest branch
crept from 504.2 to 515.7 ps between its fourth and eighth passes, and the stage stopped after the
eighth. Splitting the wide leaves takes their slew down but adds a buffer level
to their flops, so the far groups stay late and the trim raises every
other branch to them. A gate clone for each group of far flops, before the
tree is built, is the change that follows from this.

5. Commands
===========

All commands ran in the checkout, with build/ as the build folder, at the
commits named.

.. code-block:: text

   # shard, commit 30e44ed: stages up to global route, then run 14a's route
   make shard-grt
   # shard, commit 5aff6d5: repair, final stage, GDS and views (3,656 s repair)
   make shard-gds shard-views
   make handoff-shard RUN=15 COMMIT=5aff6d5
   signoff run signoff/ctu_shard.toml -j 4 --record        # 1,370 s
   make scan-sim-shard

   # top, commit 4a815cd, against run 14a's shard views
   make top-route TOP_SHARD_VIEWS=<run 14a views> TOP_SHARD_CLOCKS=build/ctu_shard/cts_timing.rpt
   # top, commit 5aff6d5, against run 15's shard views
   make -o build/ctu_top/route.odb top-gds
   # then, with the top's stage rules pointed away from build/ctu_top
   python3 scripts/bump_sources.py build/ctu_top/final.def signoff/ctu_top_power.toml
   openroad -python scripts/layout_image.py ...    # the two commands of make pictures
   make TOP_BUILD=build/top_none handoff RUN=15 COMMIT=5aff6d5
   make TOP_BUILD=build/top_none handoff-update
   signoff run signoff/ctu_shard.toml --only rebuilt --out build/signoff/shard_rebuilt
   signoff run signoff/ctu_top.toml -j 6 --record
   make TOP_BUILD=build/top_none clock-report
   make TOP_BUILD=build/top_none check-targets
   make TOP_BUILD=build/top_none flat-timing
   make TOP_BUILD=build/top_none scan-sim-top scan-sim-faults xcheck xcheck-faults
   make TOP_BUILD=build/top_none clock-hold-report RUN=15

.. table:: Stage times, run 15

   =====================================  ========================
   Step                                   Wall time
   =====================================  ========================
   shard synthesis to global route        16 min (4 threads)
   shard post-route repair                3,656 s (router 8 threads)
   shard sign-off                         1,370 s (-j 4, beside the top)
   top synthesis to placement             20 min
   top tree, global route                 690 s, 109 s
   top detailed route                     4,811 s (8 threads)
   top post-route repair                  4,121 s (8 threads)
   top hand-off views                     227 s
   clock report, flat timing, targets     392 s, 665 s, 793 s
   top sign-off                           2,887 s (-j 6)
   =====================================  ========================


6. Not run or open
==================

- No ``make signoff`` invocation built run 15, and the release runs
  (``signoff run --release``) were not made.
- The top's stages before its post-route repair used run 14a's shard
  views. After the run, ``make top-bump-sources`` with
  ``-o build/ctu_top/route.odb`` still found the top's synthesis inputs
  changed (run 15's shard Liberty) and rebuilt synthesis, floorplan, power
  grid, scan and clock gates before it was stopped in placement. The
  synthesized netlist and scan chains came out equal to run 14's by
  checksum. The remaining steps ran with ``TOP_BUILD`` pointed at an empty
  folder, so that make took build/ctu_top as it stood. A later ``make``
  rebuilds the top from its placement.
- The shard's route is run 14a's. Run 14b's RTL (commit 4ff62a7) was
  returned to run 14a's form and was not rebuilt; its route stood at 10
  violations after 45 rounds when it was stopped.
- The shard's repair stage's own failure checks were not shown failing on
  a bad input.
- The top's tree trials of section 4 were judged at the tree stage only.
- Global route of the shard still ends with 60 gcells over (run 14a's
  placement).
- The clock, hold and power report (``make clock-hold-report RUN=15``)
  finds the shard's 90 ps input hold budget short by up to 91.9 ps at FF
  (``u_shard2``, ``req_data[56]``), while the flat hold from the top into
  the shards is -2.0 ps at FF. The two figures were not reconciled. The root-gate enables meet
  setup by 18.5 ps and the divider gate's by 2.9 ps at SS.
