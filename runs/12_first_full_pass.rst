.. ==========================================================================
.. 12_first_full_pass.rst  Both levels again, sign-off of both, RTL freeze
.. ==========================================================================

==================================================
Run 12: both levels to GDS, full sign-off, freeze
==================================================

1. Result
=========

Both levels were built again to GDS and signed off in full, both modes, at
SS, TT and FF (``signoff run ... --record``). The shard was routed again
from its global route with the pin-strip blockage (commits a6bfa26 and
bb15277), and the top from its floorplan with the post-route stage
(5108339 to 854e67d). The RTL of this run is that of commit 948cfef.

.. table:: Sign-off verdicts

   =========  =============  ======  ==========================================
   Level      Verdict        Passed  Not passed
   =========  =============  ======  ==========================================
   ctu_shard  SIGNOFF FAIL   21      lvs (its row was reworded afterwards),
                                     routing, drc, slack, clocks, electrical
   ctu_top    SIGNOFF FAIL   21      macros, drc, lvs, clocks, levels, ir,
                                     slack, electrical
   =========  =============  ======  ==========================================

The pending rows were rewritten from these runs. On the same layouts, a
run of the shard's failing groups then gave OPEN for all six, and one of
the top's lock, macros and levels groups gave OPEN for macros and levels. Every miss stands in
signoff/pending with its figure.

2. Changes and their causes
===========================

The top's GDS of run 11 had 22 shorts, all on shard request pins. The top
reaches the shard pins in the strip between the shard's south edge and
0.44 um, where the abstract's obstructions begin, and its router ran wires
along that strip (for example M4 at y = 0.054 um over 6.5 um of
``u_shard0``) across the shard's own wires there. The shard's routers now
see a blockage over the strip on M1, M2, M4 and M6. All shard pins are on
M3 or M5, which run north-south, so a wire on them in the strip can only
leave a pin upwards. A first version also cut lanes over the pins in an
M3 and M5 blockage, which left the shard router at about 120 corner and
end-of-line markers beside the lanes, and an abstract with those lanes
gave the top's router no access to ``u_shard0/clk`` (DRT-0073), since it
reaches a macro pin only by a via.

The routing check's corner-spacing, end-of-line and min-area markers, the
deck's V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3 markers and the three M2
wires missing from the shard's GDS had one cause: extract_parasitics
rebuilds every wire and drops the router's 52,299 min-area and notch
patches, and both levels wrote their final database and DEF after it. The
checkpoints are now written first. On a clip of the old shard the deck's
V1.M2.EN.2 count fell from 391 to 0.

The top has a post-route stage (flow/top/eco.tcl). It reads the routed
wires' SPEF, buffers every switching port that met logic directly (41),
runs repair_design and setup and hold repair on the extracted parasitics,
legalises only new and resized cells, and routes every signal net again
from the guides. Routing only the changed nets stopped on a neighbour's
pin without access (DRT-1231).

.. table:: Post-route stage of the top (flow's own figures, extracted)

   ===============  =============  =============  ===============
   Step             Setup, SS      Hold, FF       Slew violations
   ===============  =============  =============  ===============
   routed           -111.4 ps      -28.7 ps       105
   setup repaired   +0.3 ps        -50.9 ps       34
   hold repaired    +0.3 ps        -17.4 ps       34
   ===============  =============  =============  ===============

Setup repair swapped 95 cells to a faster flavour and sized 32 up, which
moved hold on the net lane's inputs from -28.7 to -50.9 ps. Hold repair
put in 458 delay cells and stopped at -17.4 ps (RSZ-0064), on lane inputs
whose setup budget leaves no more room.

The shard RTL's checks now arm only after 14 real cycles in simulation, as
the top's do, since a gate-level run from an all-ones start looks like a
long reset. The arming register is read only in simulation, and synthesis
gave the same netlist as before (same checksum).

.. table:: Figures of run 12 (sign-off, extracted, 5% OCV)

   ================================  ==========================  ==========================
   Figure                            Shard                       Top
   ================================  ==========================  ==========================
   setup, func, SS                   -182.0 ps (954 endpoints)   -231.5 ps (78 endpoints)
   setup, func, TT / FF              -9.1 ps / +84.7 ps          met / met
   hold, SS / FF                     -79.1 ps / -72.5 ps         -15.0 ps / -17.2 ps
   port-register skew, SS            42.2 ps (limit 41.65)       51.7 ps
   slew over 320 ps, SS              169 pins, worst 452.7 ps    58 pins, worst 553.5 ps
   router violations at the end      36                          0
   routing check markers             26 (run 10: 5,311)          0 (run 11: 27,221)
   DRC markers beyond stock blocks   4 (run 10: 10,586)          14 (run 11: 36,685 V1.M2.EN.2 alone)
   LVS shorts                        1                           4 (run 11: 22)
   static IR drop                    0.89%                       VDD 4.23%, VSS 7.43%
   ================================  ==========================  ==========================

The shard's remaining markers and its short sit where the wires leaving
the pins on M3 and M5 cross the first row's VSS rail at y = 0.54 um,
just above the blockage, which the router did not clear in 64 rounds. The
top's four shorts join shard port nets at the shards' edges. The top was
placed and routed against the shard views written before the strip
reroute (the macros check sees their obstructions end at 183.491 um where
the final abstract's end at 183.635 um), so wires that the top's router
took to be clear of the shard may meet the rerouted shard's wires.

The top's IR drop is now taken at bump sites, 36 a rail on a 50 um grid,
each a row of points on the M9 strap under a 16 um pad, as the plan
models the supply. Fed over every M9 strap, run 11 read 2.45% and 2.52%.

.. table:: Project's own checks on the final netlists

   ==============================  =============================================
   Check                           Result
   ==============================  =============================================
   flat timing, func SS            setup -187.4 ps (3,597 endpoints), hold -52.2 ps
   flat timing, func FF            setup +84.7 ps, hold -28.2 ps (1,038)
   flat timing, shift SS / FF      hold -53.2 ps / -28.2 ps, setup met
   clock report, SS                core_clk skew 180.4 ps, insertion 643.2 ps,
                                   axi_clk insertion 616.1 ps
   clock report, FF                core_clk skew 117.4 ps, insertion 420.0 ps
   worst cross-boundary hold       -12.5 ps at FF, shard_reg_wdata[7] to
                                   u_shard3/u_counters.access_wdata[1]
   scan shift, shard / top         4 of 4 / 20 of 20 chains good
   four-state reset run            PASS
   target check                    FAIL on skew and insertion as above; utilization 58.2%, hold cells 8.92% and 2.66%, SLVT 6.92% and 1.74%, idle power 14.88% of full load, all pass
   ==============================  =============================================

RTL freeze is declared at commit 948cfef. Its last changes were the shard
checks' arming (a gate-level run from an all-ones start, seen in the top's
gatesim) and none of them changed a netlist. Later RTL changes need a
reason from a report, a review or a failing test.

3. Not run or not met
=====================

- ``make signoff`` was not run from a clean checkout to its end. A clean
  clone of commit 4ace6c1 rebuilt the shard from synthesis to its clock
  tree with checkpoints identical to those of the working build
  (synth.v, floorplan, placement and tree databases by checksum) and was
  stopped in detailed routing, once that commit's abstract was found to
  leave the top no pin access.
- The top's post-route stage ran before it renamed the port nets; the
  same renaming (42 ports) was applied to its database afterwards, and
  the final stage and GDS were made from that. No wire changed.
- The top of this run was built against the shard views of before the
  strip reroute (build/ctu_shard_views_top); a build from a clean
  checkout makes it against the final views.
- The post-route stage's hold cells on the net lane's inputs were sized on
  wire-load estimates (EST-0027) and legalised far from their loads, which
  gave the top's worst setup path. No second round was run.
- Shard hold on port paths, skew at both levels, slew, setup in the shard,
  and the top's grid for bump feeding are open, each in signoff/pending.
