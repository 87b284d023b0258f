.. ==========================================================================
.. table.rst  Table of implementation runs
.. ==========================================================================

==========================
Cutbank-CTU run table
==========================

Each row is one run of the flow that decided something. Slack is at the SS
corner with 5% OCV, 25 ps setup and 10 ps hold uncertainty, ideal clocks and
placement parasitics, in mode func. Hold is the worst min slack at SS with
ideal clocks, which the clock tree will replace, except in run 08, which
has a built tree. Runs 09 and 10 have a built tree: run 09 gives routed
estimates after global routing, and run 10 the sign-off command's figures
on the extracted layout, whose DRC count is the deck's markers in its
sampled windows, and so do runs 12 and 13, whose hold is the worst over SS,
TT and FF. The overflow of run 13 is the global router's total. Run 08 was
stopped with overflow left ("open"). Area is
standard-cell area (after placement up to run 06, after the tree in run 09,
final in run 10), macros excluded.

.. table:: Runs

   ====  =========  ==========  ===========  =========  =========  ========  =====  ======  ==========
   Run   Level      RTL at      Stage        WNS (ps)   TNS (ps)   Hold      Ovfl   DRC     Cells um2
   ====  =========  ==========  ===========  =========  =========  ========  =====  ======  ==========
   01    ctu_shard  d2ebfe2     placement    -19.0      -24.1      -10.6 FF  n/m    n/m     3,380
   02    ctu_top    d2ebfe2     placement    -819       -157,600   n/m       n/m    n/m     9,841
   03    ctu_top    9e1cb5e     placement    -95.5      -559.8     n/m       n/m    n/m     8,631
   04    ctu_shard  9e1cb5e     placement    -27.4      -38.8      n/m       n/m    n/m     4,038
   05    ctu_shard  9a0cdd2     placement    -29.3      -29.3      n/m       n/m    n/m     4,050
   05    ctu_top    9a0cdd2     placement    +1.6       0.0        -8.2 SS   n/m    n/m     8,697
   06    ctu_shard  7424f1f     placement    -0.3       -0.5       n/m       n/m    n/m     4,103
   06    ctu_top    7424f1f     placement    +0.9       0.0        -9.0 SS   n/m    n/m     8,690
   08    ctu_shard  6a551c8     clock tree   -0.3       -0.3       -26.3 FF  open   n/m     4,870
   09    ctu_shard  0b52391     global rte   -82.9      -8,801.1   -72.2 FF  637    n/m     4,757
   10    ctu_shard  cc67124     GDS          -216.3     -42,198.6  -85.4 SS  0      10,586  4,678
   11    ctu_top    cc67124     GDS          -111.4     -9,902.0   -27.9 FF  0      n/m     9,164
   12    ctu_shard  948cfef     GDS          -182.0     -33,170    -79.1 SS  735    4       4,678
   12    ctu_top    948cfef     GDS          -231.5     -2,829     -17.2 FF  0      14      9,150
   13    ctu_shard  948cfef     GDS          -182.0     -33,170    -47.9 SS  661    4       4,678
   13    ctu_top    948cfef     GDS          -188.8     -2,422     -7.9 FF   19     22      9,180
   14a   ctu_shard  f924ad2     GDS          -80.4      -14,080    -26.7 SS  60     0       4,493
   14b   ctu_shard  4ff62a7     detail rte   -30.6      -585.4     -21.9 FF  171    n/m     4,448
   14    ctu_top    f924ad2     global rte   -106.0     -20,484    -25.7 FF  n/m    n/m     n/m
   15    ctu_shard  30e44ed     GDS          -22.6      -278.1     +3.1 FF   60     0       4,488
   15    ctu_top    30e44ed     GDS          -87.3      -6,417     -21.0 FF  0      0       9,735
   16    ctu_shard  30e44ed     GDS          -22.6      -278.1     +3.1 FF   60     0       4,488
   16    ctu_top    30e44ed     GDS          -78.5      -7,491     -25.6 FF  37     0       9,761
   17    ctu_shard  30e44ed     GDS          -22.6      -278.1     +3.1 FF   60     0       4,488
   17    ctu_top    30e44ed     GDS          -78.5      -7,491     -25.6 FF  37     0       9,761
   18    ctu_top    30e44ed     GDS, trial   -120.6     -6,036     -24.4 FF  0      n/m     n/m
   19    ctu_shard  30e44ed     GDS          -22.6      -278.1     +3.1 FF   60     0       4,488
   19    ctu_top    30e44ed     GDS          -114.5     -3,013     -7.0 FF   0      2       9,819
   20    ctu_shard  30e44ed     detail rte   -87.5      -8,031.6   -42.0 FF  74     4       4,566
   20    ctu_top    30e44ed     fill, trial  -34.3      -203.8     -0.4 FF   17     0       n/m
   21    ctu_shard  ba9d24e     detail rte   -106.6     -5,740.1   -42.5 FF  0      0       4,711
   22    ctu_shard  27d8bfc     detail rte   -73.3      -3,774.3   -44.2 FF  0      1       4,697
   23    ctu_shard  27d8bfc     sign-off     -25.3      -371.7     -55.0 FF  0      1       4,560
   24    ctu_shard  3d48335     detail rte   -26.1      -86.2      -18.9 FF  0      8       4,534
   25    ctu_shard  77dfd6a     detail rte   +1.1       0.0        -38.6 FF  1      7       4,556
   25    ctu_shard  77dfd6a     sign-off     -127.3     -6,623     +2.7 FF   1      0       4,688
   25    ctu_top    41beb53     global rte   -123.6     -12,250    -4.9 FF   0      n/m     n/m
   25    ctu_top    41beb53     global rte   -62.6      -10,157    -10.8 FF  0      n/m     n/m
   25    ctu_top    41beb53     sign-off     -74.2      -2,458     -49.5 SS  0      0       10,182
   ====  =========  ==========  ===========  =========  =========  ========  =====  ======  ==========

Run 14a's and run 15's figures are the sign-off command's, run 14b's and
run 14's top are routed estimates after global routing, and run 14b's area
is that after the tree. Run 15's shard is run 14a's detailed route with
the post-route repair, so its overflow is run 14a's. Run 16 is the release
run from a clean checkout; its shard equals run 15's, and its overflow is
that of its own global route, which matched run 14a's. Run 16's top
global route left 37 gcells over, and its detailed route ended clean.
Run 17 repeats run 16 from a clean checkout in one invocation, with equal
figures. Run 18 is the top trial of runs/18_clock_trials.rst, on run 16's
shard views, judged by the sign-off command's slack group only; its
overflow is that of its global route. Run 19 rebuilt both levels on a new
machine, the shard equal to run 17's, and its top DRC count is the
deck's markers in its sampled windows (217 of 1,081). Run 20's rows are
timed by the flow's own STA on extracted wires: the shard's routed layout
before any post-route repair, from a route capped at 30 passes (its DRC
count is the router's), and the top's filled layout after its post-route
repair, a trial on run 19's shard views; the shard's area is that after
the tree. Run 21's shard row is the same kind as run 20's, from a route
that ended clean in 25 passes; its post-route repair failed on its own
slew check (runs/21_shard_tree_and_read_combine.rst, section 3.2). Run
22's shard row is of the same kind, from a route that left one marker
after its 30 passes; its post-route repair failed on its own setup and
clock-pin slew checks (runs/22_shard_select_and_routed_balance.rst,
section 3.2). Run 23's shard row is the sign-off command's figures of its
routed layout, which its post-route repair kept unchanged; its area is the
command's cell area (runs/23_shard_floorplan_and_tree.rst). Run 24's
shard row is the flow's own STA of its extracted routed layout before the
post-route repair, with the router's marker count and the cell area by
the command's count (runs/24_shard_drain_register_and_global_route_repair.rst).
Run 25's two shard rows are the sign-off command's figures of its routed
layout before the post-route repair and of the repaired layout, whose
overflow is the global router's total. Its first two top rows are the
flow's own timing after the global route on the repaired shard's views,
before and after ``axi_rst_n`` was counted from ``axi_clk``, and its last
top row is the sign-off command's figures of the repaired top, whose hold
is that of mode shift (mode func: -18.1 ps at FF) and whose overflow is
the global router's (runs/25_shard_port_and_drain_mends.rst). The top of run 14 used run 14a's views and a tree variant that
was withdrawn (runs/14_shard_closure.rst, section 6).

The column "RTL at" names the commit that holds the RTL of the run. The
flow scripts of runs 01 to 04 were committed later, in 9e1cb5e and 9a0cdd2,
with the changes that the records describe. Run 02 used a provisional shard outline built for the trial and is kept for
its cause, not its figures. The area of run 02 is the top's movable area
after the scan swap.
