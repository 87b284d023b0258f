.. ==========================================================================
.. 13_clean_checkout.rst  Full sign-off from a clean checkout
.. ==========================================================================

===============================================
Run 13: ``make signoff`` from a clean checkout
===============================================

1. Result
=========

``make signoff`` was run in a fresh clone of commit c5c275e, with ``build/``
empty. It built the shard from synthesis to GDS and its views in 7,967 s,
and the shard's synthesized and final netlists, final DEF, abstract and SS
timing view equal those of run 12 by checksum. The top's clock tree stage
then stopped (its branch trim had not settled in four passes, see
section 2). After that fix (commit 004aced) the clone was brought to it and
``make signoff`` was run again. It found every shard stage and the top's
stages up to placement current, and rebuilt the top from its clock tree.
The figures below come from that second run, at commit 004aced; the
later commits change records and signoff/pending only. The RTL is that
of the freeze, commit 948cfef.

.. table:: Steps of ``make signoff`` (second run)

   ===============  ======  =============================================
   Step             Result  Note
   ===============  ======  =============================================
   shard_layout     pass    current from the first run (7,967 s there)
   top_layout       pass    8,242 s from the clock tree to GDS
   shard_signoff    FAIL    record only: the hold figure of the new
                            budget was not yet in runs/signoff.csv
   scan_shard       pass    4 of 4 chains
   top_signoff      FAIL    macros (a pending row left with nothing
                            under it) and record (new setup figure)
   scan_top         pass    20 of 20 chains
   scan_faults      pass    planted faults caught
   xcheck           pass    no control output unknown after reset
   xcheck_faults    pass    planted fault caught
   flat_timing      FAIL    setup and hold, see below
   clock_report     FAIL    skew and insertion, see below
   targets          FAIL    skew, insertion and idle power
   ===============  ======  =============================================

The whole run took 162 min, the first one 148 min up to its stop. Both
record failures were then cleared by ``--record`` runs on the same layouts
(the shard in the working build, whose layout is identical by checksum,
and the top in the clone), and the top's pending row for its shard
abstract was removed, since the top is now built against the final views.
In the clone at the records' commit the shard's sign-off gives SIGNOFF
OPEN with 21 checks passed. The top's ``--record`` run failed only on
macros, whose row was then removed, and a run of its macros and levels
groups at commit 1204c61 gave macros a pass and levels open.

.. table:: Sign-off figures of run 13 (extracted, 5% OCV)

   ================================  ==========================  ==========================
   Figure                            Shard                       Top
   ================================  ==========================  ==========================
   setup, func, SS                   -182.0 ps (954 endpoints)   -188.8 ps (59 endpoints)
   setup, func, TT / FF              -9.1 ps / +84.7 ps          +6.8 ps / +74.3 ps
   hold, SS / TT / FF                -47.9 / -28.8 / -28.2 ps    -2.1 / -4.1 / -7.9 ps
   port-register skew, SS            42.2 ps (limit 41.65)       47.1 ps
   clock-pin slew, TT                46.0 ps (limit 60)          190.3 ps, 112 pins
   slew over 320 ps, SS              169 pins, worst 452.7 ps    18 pins, worst 489.2 ps
   routing check markers             26                          0
   DRC markers beyond stock blocks   4                           22
   LVS shorts                        1                           6
   static IR drop                    0.89%                       VDD 4.23%, VSS 7.42%
   ================================  ==========================  ==========================

The top's setup improved by 42.7 ps and its hold by 9.3 ps against run 12,
built now against the final shard views. Its worst paths are still the
lane inputs. The macros check passes. Its DRC markers and LVS shorts lie
where its wires reach the shards' pins at their south edge (y = 40.4 to
40.8 um), and the shard's own markers where its pin wires cross the first
row's VSS rail.

.. table:: Project's own checks on the final netlists

   ==============================  =============================================
   Check                           Result
   ==============================  =============================================
   flat timing, func SS            setup -182.0 ps (3,581 endpoints), hold -42.6 ps
                                   (271)
   flat timing, func FF            setup +69.9 ps, hold -28.2 ps (985)
   flat timing, shift SS / FF      hold -42.6 ps / -28.2 ps, setup met
   clock report, SS                core_clk skew 165.9 ps (464.0 to 629.9 ps),
                                   insertion 629.9 ps, axi_clk insertion 597.0 ps
   clock report, FF                core_clk skew 111.2 ps, insertion 414.9 ps
   top's own sinks, SS             578.1 ps mean, 80.8 ps spread
   worst cross-boundary hold       -1.2 ps at FF, shard_reg_wdata[5] to
                                   u_shard2/u_counters.access_wdata[1]; -1.0 ps
                                   at SS, shard 3's rsp_data[48] to the result
                                   station
   scan shift, shard / top         4 of 4 / 20 of 20 chains good
   four-state reset run            PASS
   target check                    FAIL on skew and core insertion as above and
                                   on idle power, 15.04% of full load (10.613
                                   of 70.583 mW); utilization 58.2%, channels
                                   6.37 um, hold cells 8.92% and 2.94%, SLVT
                                   6.92% and 1.81% pass
   ==============================  =============================================

Most of the skew is inside the shards. Their sinks span 464.0 to 629.9 ps
over the four copies at SS, while the top's own sinks span 80.8 ps.

2. Changes and their causes
===========================

The shard's own hold check failed on port paths only (-79.1 ps at SS in
run 12), because its inputs were budgeted to change at the mean clock
arrival, while the top repairs hold on those paths against the shard's
timing view. The input budget's minimum is now 90 ps in both modes, and
the signoff configuration allows it. The timing views do not depend on the
input delays (the FF view written with the new constraints equals the old
one). With the port paths passing, the shard's hold check now shows its
own misses inside the shard, on scan paths: -47.9 ps at SS (42 endpoints)
and -28.2 ps at FF (260). Hold there was repaired at the tree stage on
estimated wires, and the shard has no repair after routing.

Against the routed shard's views the top's branch trim added 652, 107, 78,
60 and 5 delay buffers in five passes, one more than the stage allowed.
Eight passes are allowed now, and the sixth added none.

``make signoff`` runs the shard's sign-off and scan run while the top is
built, and the top's sign-off beside the project's own checks, with the
clock report and target check on a branch of their own.

3. Trials that decided the next work
====================================

A post-route repair of the shard (the top's post-route stage, less the
port buffers) was tried on the run's shard. Its timing on the extracted
SPEF matched sign-off's to 0.1 ps before any edit.

.. table:: Post-route repair of the shard (flow's own figures, before rerouting)

   ==============  ============  ============  ============  ===============
   Step            Setup, SS     Hold, SS      Hold, FF      Slew violations
   ==============  ============  ============  ============  ===============
   routed          -182.0 ps     -47.9 ps      -28.2 ps      170
   slew repaired   -112.0 ps     -47.9 ps      -28.2 ps      31
   setup repaired  +0.1 ps       -48.1 ps      -28.2 ps      9
   hold repaired   +0.1 ps       +11.8 ps      +8.0 ps       9
   ==============  ============  ============  ============  ===============

Slew repair alone (14 buffers on 16 nets) took 70 ps off the worst setup
path, and setup repair closed it with 295 cells swapped or sized. Hold
repair put in 798 delay cells. New nets are timed on wire-load estimates
(EST-0027) until they are routed, so these figures hold only for the nets
that kept their wires. The reroute of every net ran out of memory beside
the full build, at its 20th round with 70 violations, and was not
repeated.

The top's worst setup path of run 12 was examined. Its endpoint register
(``u_net_lane.i1_data[133]``) is clocked 100 ps before the mean arrival
that the input budget counts from, the net lane's port registers are
spread from the west edge to x = 280 um (30 of 354 beyond 100 um), because
the request fields pass straight on towards the shards, and the hold cells
that the post-route stage put on those long wires (HB2xp67 into 17 fF, 400
ps of slew) were sized on wire-load estimates. Its clock-pin slew misses
are on one leaf net of those registers, 150 um long. An INCLUSIVE region
that kept the port registers within 70 um of their edge was tried at
placement. Global and detailed placement ignored it: the placement came
out identical.

4. Not run or not met
=====================

- The first ``make signoff`` stopped at the top's clock tree, and the
  second continued from the checkpoints that the first had made; no single
  invocation ran from an empty ``build/`` to its end.
- The shard's post-route repair was not routed to the end and is not in
  the flow. The lane port registers' placement is not yet constrained.
- Every miss above stands in signoff/pending with its figure. The design
  is not signed off.
