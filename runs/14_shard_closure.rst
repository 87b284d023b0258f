.. ==========================================================================
.. 14_shard_closure.rst  Shard outline, clock tree and routing rebuilt
.. ==========================================================================

==================================================
Run 14: shard outline, clock tree and routing
==================================================

1. Result
=========

The shard was rebuilt from synthesis with the outline of the
specification's die-area goal, a pin strip without rows, a trimmed clock
tree, scan chains in leaf order and new global-route settings. Two layouts
were taken to the end of detailed routing: 14a, at commit 1180cab with the
density change of commit f924ad2, and 14b, with the write-data select fix
of commit 4ff62a7. The top was taken through its clock tree and global
route against 14a's views only, to judge the lane port change and its
placement. The sign-off command was run on run 14a's shard only (section 5),
and no ``make signoff`` was run.

.. table:: Shard, run 13 against run 14

   ====================================  ===============  ===============  ===============
   Figure                                Run 13           Run 14a          Run 14b
   ====================================  ===============  ===============  ===============
   die (um)                              107.24 x 183.87  111.19 x 184.41  111.19 x 184.41
   placed utilization, plan's count      51%              46.6%            46.6%
   tree: SS flops and SRAMs (placed)     287.5 to 395.1   329.9 to 388.2   310.1 to 361.1
   tree: spread SS / FF (placed)         107.6 / 91.6 ps  58.3 / 52.1 ps   51.0 / 45.6 ps
   hold cells after the tree             8.77% of area    2.55%            2.22%
   global-route overflow                 661              60               171
   detailed route                        2 h, 36 left     2,051 s, 0 left  78 left, round 24
   setup SS, sign-off                    -182.0 ps        -80.4 ps         not reached
   hold FF / SS, sign-off                -28.2 / -47.9    -24.6 / -26.7    not reached
   routing, DRC, LVS markers             26, 4, 1         0, 0, 0          not reached
   ====================================  ===============  ===============  ===============

Run 13's figures are those of its record. Run 14a's are the sign-off
command's (section 5).

2. Clock tree
=============

On run 13's placed shard the tree builder's settings were compared with the
SRAMs off the tree, before any repair (SS, placement estimate, flops only).

.. table:: Tree builder settings, run 13 placement

   =================================================  ===============  ======
   Buffers, clusters                                  Flops (ps)       Spread
   =================================================  ===============  ======
   BUFx12 SLVT, builder's clusters (run 13)           312.0 to 383.1   71.1
   root BUFx24, BUFx12 to BUFx24                      313.0 to 382.9   69.9
   BUFx12, 30 sinks within 30 um                      289.4 to 365.8   76.4
   BUFx12, 30 sinks within 40 um                      295.1 to 357.8   62.7
   BUFx12, 40 sinks within 50 um                      296.9 to 359.5   62.6
   BUFx16f, 30 sinks within 40 um (chosen)            279.2 to 339.9   60.7
   =================================================  ===============  ======

The payload gates' flops came out about 20 ps ahead of the ungated ones in
every case, and the leaves spread about 60 ps. The stage now delays each
early gate to the ungated flops and each early leaf net to the latest leaf,
then brings the SRAMs to 30 ps ahead of the flops' mean. The steps on
run 14's placement were these (SS, after the stage's repairs).

.. table:: Tree trims, run 14 placement

   =======================================================  ==============  ======  ======
   Step                                                     SS sinks (ps)   SS      FF
   =======================================================  ==============  ======  ======
   trims, tree legalized after them                         309.1 to 411.8  133.4   69.0
   tree legalized first and held, SRAMs a level ahead       279.6 to 400.3  96.9    67.8
   SRAMs brought to 30 ps ahead of the flops                336.4 to 400.3  63.9    48.1
   gates trimmed to the ungated flops, not the latest gate  317.7 to 374.7  57.1    45.5
   =======================================================  ==============  ======  ======

In the first step the builder had moved each payload gate onto its trunk,
and legalization after the trims pushed the gates 50 to 112 um away from
the buffers stacked there, which made their 3,000 flops about 50 ps late.
Trimming the gates to the latest gate took the latest leaf 25 ps later and
the insertion with it. The scan chains are then restitched by leaf net,
which left about 110 of each chain's 1,540 hops between leaf nets (1,150 to
1,260 before).

3. Placement and routing
========================

With the new outline and a density target of 0.66, global route left 1,014
gcells over on M3 and M5 where the two SRAM rows meet in the west column.
The settings below were compared on that clock-tree database.

.. table:: Global route settings, run 14 (density 0.66)

   =========================================  ========  ========  ======================
   Kept back on M3 and M5, rounds             Overflow  SS (ps)   Detailed route
   =========================================  ========  ========  ======================
   a tenth, 3 rounds (run 13's setting)       1,009     -73.0     not run
   a tenth, 50 rounds                         0         -295.5    not run
   nothing, 50 rounds                         0         -52.5     40,225, 23,809, 23,123
                                                                  16,803 after 4 rounds
   a twentieth, 3 rounds                      139       -52.7     31,355, 15,671, 15,357
   a twentieth, 10 rounds                     28        -138.8    not run
   =========================================  ========  ========  ======================

Neither routed run converged, and the density map showed why: cells stood
at 70% of the area in the west channel where the rows meet, against 42% in
run 13, with the S4 and S5 update logic pulled up from the band. At a
density target of 0.55 the placed shard reads 46.6%, global route with a
twentieth kept back on M3 and M5 left 60 gcells over at -28.8 ps, and the
detailed router went 21,554, 6,691, ..., 179, 64, 34, 1 and 0 violations in
2,051 s. The pin strip gave no marker (run 13: 26 at the first row's rail).
Global route still ends with overflow, against the aim of none, because
the settings that cleared it left the detailed router with more than it
cleared.

4. Setup
========

Run 14a's worst setup path (-80.4 ps SS) ran from the S5 valid flop
through the write buffer's match by bank and a 39-load buffer tree into
every write-data mux, with the SRAM clocked 78 ps ahead of the launching
flop. Its valid in the match by bank was redundant, since the select's
own per-bank flop holds it, and commit 4ff62a7 takes it out. The bench
passes, including the assertion that the select equals the write claim.
Run 14b rebuilt the shard with it.

5. Sign-off of run 14a, and run 14b
===================================

The sign-off command was run on run 14a's layout in a clone at commit
f924ad2 (``signoff run signoff/ctu_shard.toml``): SIGNOFF FAIL with 21
checks passed. Routing, DRC and LVS are clean, and they failed only on the
pending rows that still named run 13's markers, which are now removed, as
is the port-skew row. ``rebuilt`` failed because the hand-off had not been
built, and ``record`` on the stale figures of runs/signoff.csv.

.. table:: Sign-off figures of run 14a (extracted, 5% OCV)

   ===============================  =============================================
   Figure                           Run 14a
   ===============================  =============================================
   setup, func, SS                  -80.4 ps, 629 of 13,426 endpoints (write data)
   hold, SS / TT / FF, both modes   -26.7 / -22.1 / -24.6 ps, scan hops between
                                    write-buffer entries (17, 14 and 148 endpoints)
   clock-pin slew, TT               74.8 ps against 60 ps, 22 of 6,153 pins
   slew, SS                         44 pins over 320 ps, worst 422.4 ps
   port-register skew               passes
   routing, DRC, LVS                clean
   IR drop                          VDD 0.43%, VSS 0.34% (limit 1.0%)
   die area goal                    20,504 um2, passes
   bench, gate level, equivalence,  pass
   coverage, mutants, power
   ===============================  =============================================

Run 14b (commit 4ff62a7) placed at 46.6%, and its tree gave SS sinks from
310.1 to 361.1 ps (51.0 ps) and FF 45.6 ps, with 2.22% hold cells. Global
route left 171 gcells over at SS -30.6 ps (TNS -585.4 ps, against -1,268.4
ps for run 14a at this stage). Its detailed route converged more slowly
than 14a's, with 78 violations left after 24 rounds when this record was
written, so run 14b has no extracted or signed-off figure.

6. Top against run 14a's views
==============================

The top was synthesized with the lane port change (35,960 cells, 16,445
flops) and placed with its 356 lane port registers fixed at the die edges.
Placed timing met (+0.25 ps SS, ideal clocks). Against run 13's netlist the
same placement code had to reserve the room of the widest scan flop for
each register, because repair sized 105 of them over their neighbours.

The tree stage was tried with each payload gate's delay chain behind the
gate instead of ahead of it, so that the chains would stop with the gates
in the idle run. The top's flops then spread from 541.4 to 640.7 ps at SS
(99.3 ps, against 80.8 ps in run 13), with the host lane's holding
registers and launch registers latest, and the change was withdrawn
without further diagnosis. Global route on that tree gave SS -106.0 ps and
FF hold -25.7 ps at the routed estimate.

A shard view written from placement (ideal clock) carries 1,377 fF on its
clock pin, which made the top's trunk read 1,115 ps, so the top's tree is
only built against a routed shard's views.

7. Not run or open
==================

- A post-route repair stage for the shard was tried beside this run on
  run 13's routed layout, and is not in the flow. Its reroute took setup at
  SS from -182.0 to -84.4 ps after extraction (+8.8 ps on the estimate
  before routing), hold to +4.1 ps at SS and +2.5 ps at FF in both modes,
  and slew violations from 170 to 2, with 567 delay cells added and 2,423
  of the tree stage's hold cells downsized (8.50% of cell area). It failed
  its own bound: the router left 60 violations after the 12 passes that fit
  in 15 GB, against the 36 the route stage had left, and later passes
  needed 26 GB. Rerouting only the touched nets stopped on DRT-1231.
- The top was not routed in this run, and the sign-off command was not run
  on the top.
- The shard's global route ends with overflow.
- Idle power, IR drop with the new top grid and flat timing were not
  measured in this run.
