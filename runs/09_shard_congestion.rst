.. ==========================================================================
.. 09_shard_congestion.rst  Shard global-route overflow and its fixes
.. ==========================================================================

=========================================
Run 09: shard global-route overflow
=========================================

1. Result
=========

The shard now routes on M2 to M6 with no detailed-route violation. Three
changes were needed, each judged at global route on the clock-tree database
of the same run. The figures below are from the router's final congestion
report (sum of overflow over all grid edges), and slack is on routed
estimates at SS (setup) and FF (hold).

.. table:: Global-route overflow of the shard

   ====  ====================================  ==========  ========  ===========
   Step  Change                                Iterations  Overflow  Slack (ps)
   ====  ====================================  ==========  ========  ===========
   a     run 08 placement, adjustment 0.25     5           21,459    n/m
   b     adjustment 0.10 on M2 to M6           5           3,108     n/m
   c     column mux in each channel, south     3           1,317     n/m
         row turned (R180, MX)
   d     as c                                  30          701       n/m
   e     channels 19.62 um instead of 18.54    3           675       -60.7 / n/m
   f     as e                                  30          0         -348.0 / -144.6
   g     as e, south row 24 nm lower           3           637       -82.9 / -72.2
   ====  ====================================  ==========  ========  ===========

Step g is the flow's route. Detailed routing took 35 minutes on 8 threads
(global route included) and ended with no violation after 20 iterations.

2. Cause
========

In step a, overflow was 16,121 on M5 and 4,921 on M3, all vertical, across
the full width between y = 40 and 110 um. The report's nets were SRAM read
data of the north row and write data of both rows. The fakeram's pins
are ordered on its edge, read data in the lower 37 um, write data in the
next 37 um, address and control at the top. With both rows in R0 and MY,
the north row's read data ran down the channels past the south row's
write pins, and over the SRAMs only M5 is open to vertical wires.

Two changes took the crossing demand down. The bank mux now ORs each
channel's two banks before the band (banks 0 and 2 west, 1 and 3 east), and
the south row is also mirrored in x, so the read pins of both rows meet at
the middle of the channel and only one line a channel runs on to the band.
The south row's address and clock pins then face the band. The remaining
overflow sat where the rows meet, and each channel was widened by
1.08 um. Utilization by the plan's count went from 53.5% to 50.8% at
placement.

3. What failed or stays open
============================

- Step f reaches zero overflow only by detours. One write-data net of bank 0
  was routed over 480 um of guides between x = 17 and 85 um, and the
  routed-estimate timing fell to -348 ps setup at SS and -144.6 ps hold at
  FF, against -1.0 ps and +9.3 ps (inside the shard) after the clock tree.
  The driver sat 110 um from its SRAM pin because the placer spread each
  bank's write logic over the whole channel.
- Fences that held each bank's write-back group and write logic beside its
  SRAM's input pins (about 1,600 cells a bank) made global placement
  diverge (GPL-0305), with and without -skip_io, and then fail
  legalization (DPL-0036). They are not in the flow.
- Repair on routed estimates stopped: repair_design ran for over 20 minutes
  on the first of 27,883 nets, and an incremental global route after
  repair_timing stopped with GRT-0228. Neither is in the stage.
- Detailed routing of step f stopped with DRT-0255 on the pins of bank 0
  lo. Mirrored in x, an SRAM's pins lie half an M4 pitch off the tracks, so
  the south row now stands 24 nm lower (step g).
- Searching each write-back group beside its bank (the lookup ORed per bank,
  then per channel) moved the north groups north at placement, but left
  routed-estimate setup at -628.5 ps after thirty rounds, so it was not
  kept.
- Step f also tried the router's critical-net and resistance-aware options
  (-critical_nets_percentage 20 -resistance_aware): overflow 8, setup
  -336.9 ps. They are not used.
- Extracted timing of the routed shard is -216.3 ps setup at SS (TNS
  -42,198.6 ps) and -64.7 ps hold at FF, so detailed routing lost a further
  133 ps against step g. Timing repair after routing is the next step.
