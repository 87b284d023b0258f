.. ==========================================================================
.. 11_top_first_route.rst  Top clock tree, routing and GDS
.. ==========================================================================

=========================================
Run 11: top clock tree, route and GDS
=========================================

1. Result
=========

The top was built from synthesis to GDS against the routed shard's views
of run 10 (commit cc67124, ``make top-gds``, 81 minutes on 4 and 8
threads, 56 of them in detailed routing). Detailed routing ended with no
violation. Slack is the flow's own, on the shard's Liberty views and the
top's extracted SPEF, at SS (setup) and FF (hold).

.. table:: Top figures by stage

   ==================  ===========  ===========  ========  ===========
   Stage               Setup (ps)   Hold (ps)    Overflow  Violations
   ==================  ===========  ===========  ========  ===========
   clock tree          -119.7       +2.5         n/a       n/a
   global route        -65.6        -29.2        0         n/a
   final, extracted    -111.4       -27.9        n/a       0
   ==================  ===========  ===========  ========  ===========

.. table:: Clock tree of the top (SS)

   ==========================  ===========================================
   Figure                      Measured
   ==========================  ===========================================
   shard clock pins            195.6 to 196.3 ps (root gate 164.4 to 165.1)
   shard flops, estimated      pin latency + 337.3 ps = about 533 ps
   register-file clock pins    558.1 to 558.2 ps (net lane)
   hold cells                  2,835, 206.7 um2, 2.26% of cell area
   ==========================  ===========================================

2. Causes seen
==============

The tree meets the shard pins about 337 ps before the top's flops, the
shard's mean internal insertion after its own tree, so the two levels'
flops line up at about 533 ps. Gated branches are trimmed with delay
buffers to within one buffer of the latest, and scan chains are regrouped
by leaf clock net, which cut hold buffers from about 16% to 2.3% of cell
area. The setup misses at the clock tree are the lane inputs that drive
payload clock-gate enables within the 375 ps input budget. A first
detailed route stopped with DRT-0073 (no access point on the shard's clock
pin): the shard abstract's whole-layer obstructions covered its pins, and
they now start above them.

3. Not run
==========

The sign-off run, flat timing and the clock report across both levels were
started on this database at the end of the session. Their results are not
in this record.
