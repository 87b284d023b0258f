.. ==========================================================================
.. 10_shard_first_signoff.rst  Routed shard and its first full sign-off run
.. ==========================================================================

=========================================
Run 10: routed shard, first sign-off run
=========================================

1. Result
=========

The shard of run 09 (step g) was filled, extracted, streamed to GDS and
given its views, and ``signoff run signoff/ctu_shard.toml --record`` was run
on it in full, both modes, at SS, TT and FF. The verdict is SIGNOFF FAIL:
21 checks pass and 6 fail (routing, drc, lvs, slack, clocks, electrical).
Every miss stands in signoff/pending.

.. table:: Shard figures from the sign-off run

   ==============================  ===========================  ==============
   Figure                          Measured                     Limit
   ==============================  ===========================  ==============
   setup slack, func, SS           -216.3 ps, 1,148 endpoints   0
   setup slack, func, TT / FF      -41.1 ps / +53.2 ps          0
   hold slack, SS / TT / FF        -85.4 / -80.9 / -78.5 ps     0
   port-register skew, SS          48.0 ps (3 of 699 over)      41.65 ps
   clock skew (own registers)      149.7 ps                     100 ps
   clock latency, SS               358.5 ps (mean arrival)
   slew, SS                        166 pins over, worst 436.9   320 ps
   static IR drop                  0.89% (6.25 mV)              1.0%
   power, workload                 58.8 mW, 47.6 mW in SRAMs
   gate-level bench                22 of 22 runs pass
   mutants, coverage               pass (lines 100%, branches
                                   98.7%)
   equivalence, RTL match          pass
   ==============================  ===========================  ==============

2. Causes seen
==============

Setup misses are the write-data and write-buffer lookup paths whose nets the
router lengthened between the SRAM rows, as run 09 describes (-82.9 ps on
routed estimates, -216.3 ps extracted). The hold misses are port paths
(scan_in to the first flop of a chain, request inputs to S1). The flow
leaves hold on port paths to the top, so that one abstract serves all four
placements, but the block's own run times them with its port budgets. The
skew of 149.7 ps grew from 107.6 ps after the tree, as the clock nets were
routed round the same congestion.

The routing and drc checks find corner-spacing and via-enclosure markers
that the detailed router, which ended with no violation, does not report
(Corner_Spacing on M2 to M6, 5,301 markers; V1.M2.EN.2, 9,218 in 42 of
209 windows). Three M2 wires at x = 80.934 um are missing from the GDS, so
lvs fails the same item. The GDS merge warned four times that it joined
paths with short end segments. Neither cause has been found yet.

3. Not run
==========

No timing repair after routing was tried. The ECO stage, a router setting
for corner spacing and a GDS stream that keeps short wire ends are the next
steps.
