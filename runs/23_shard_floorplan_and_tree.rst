.. ==========================================================================
.. 23_shard_floorplan_and_tree.rst  Shard floorplan, tree and repair rework
.. ==========================================================================

=====================================================================
Run 23: the shard's halves by channel, its tree and repair reworked
=====================================================================

1. Result
=========

Run 23 was ``make signoff`` (``RUN=23``) in a fresh clone, started at
commit 370f902 with the shard floorplan of commit e32a7c0, begun again
from the shard's tree stage at commit 7c616aa (section 2.2), and its
post-route repair run at commit 6286bc2 (section 2.3). The shard's global
route came out with no overflow at -35.2 ps of SS setup (run 22: -52.6 ps)
and its detailed route with one marker, and extracted it stood at
-25.3 ps (TNS -371.7 ps, run 22: -73.3 and -3,774.3 ps) with 11% less
wire. Its post-route repair met hold at both corners in both rounds, but
each reroute lost 42 to 95 ps of setup against its estimate, and by the
rule then in the stage the routed database was kept unchanged. The
sign-off command gave SIGNOFF FAIL for the shard (23 checks passed):
setup -25.3 ps at SS (38 endpoints), hold -34.2 ps at SS and -55.0 ps at
FF, one router marker, 81 slew pins at SS, one clock pin at 139.9 ps of
slew at TT, and the hand-off views not rebuilt. The top was not built in
the run (section 3.2). Run 19's shard, at SIGNOFF OPEN, stays the figure
of record. After the run, trials on its layout and on the top's placement
led to five more flow changes and one RTL change (section 4).

2. Changes before the run
=========================

2.1 Each half of the line at one channel
----------------------------------------

The shard floorplan of commit e32a7c0 (runs/22_shard_select_and_routed_balance.rst,
section 5) puts every bank's low half at the west channel and its high half
at the east one. This run is its first detailed route.

2.2 The tree's long wires buffered before the trim
--------------------------------------------------

The shard's tree stage trims each leaf on the placement estimate and then
buffered the tree's long wires. On run 23's placement that repair put three
buffers on two trunk nets after the trim, which the trim never saw: the
flops' spread at SS on the estimate came to 63.2 ps against the trim's
16 ps between leaf means, and the SRAMs' to 29.0 ps. The long wires are
now buffered before the trim (commit 7c616aa), and a trial of the tree
stage on the run's placement gave the figures below. The run was begun
again from the tree stage with it, after 31 minutes of detailed routing on
the old tree.

.. table:: Shard tree stage on run 23's placement (estimate, SS, ps)

   ==============================  ===================  ===================
   Figure                          Long wires after     Long wires before
   ==============================  ===================  ===================
   flops, min to max               381.1 to 444.3       413.7 to 442.1
   SRAMs, min to max               378.9 to 407.9       391.7 to 396.0
   SS setup after the stage        -5.8                 +0.1
   FF hold after the stage         -24.9 (-418.5)       -30.4 (-528.9)
   hold cells                      971 (2.14%)          1,127 (2.48%)
   ==============================  ===================  ===================

2.3 The post-route repair
-------------------------

Three changes came from run 22's repair rounds (commit 6286bc2):

- On run 22's first reroute, the new signal nets estimated over 5 fF came
  out at 1.5 to 1.7 times their placement estimate (median by size
  class), while nets that were there before and changed pins came out at
  1.0 to 1.1 times, as did the whole routed design against its own
  placement estimate. New signal nets are now estimated with the signal
  wire scaled by 1.6.
- Hold repair after the setup passes took the slow corner's setup from
  -35.0 to -60.0 ps in run 22 and from -23.9 to -69.9 ps in a trial with
  the scaled estimates. Hold is now repaired first, the setup passes work
  round the hold cells, and a last hold pass that keeps 10 ps of setup
  takes back what they broke. In the trial on run 22's routed shard the
  first round then legalised at -54.0 ps of setup (TNS -643.2 ps) and
  -20.9 ps of FF hold, against -66.5 ps (TNS -2,048.4 ps) and -3.1 ps.
- The stage no longer fails when a round comes out worse than its input.
  It keeps the round with the best slow-corner setup among those that are
  no worse than the routed input on any check, or else the routed
  database, and its report says which.

3. The run
==========

3.1 Shard to detailed route
---------------------------

.. table:: Shard stages, run 22 against run 23 (SS setup, FF hold, ps)

   ======================================  ======================  ======================
   Stage                                   Run 22                  Run 23
   ======================================  ======================  ======================
   synthesis, cells                        21,313                  21,313
   hold cells after the tree stage         3.11%                   2.48%
   global route, estimate                  -52.6 / -58.2           -35.2 / -62.0
   global route, TNS                       -2,698.6                -664.8
   global-route wire length                445,114 um              394,536 um
   global-route overflow                   0                       0
   detailed route                          30 passes, 1 left       24 passes, 1 left
   detailed route, extracted               -73.3 / -44.2           -25.3 / -55.0
   detailed route, extracted, TNS          -3,774.3                -371.7
   SS hold, extracted                      -8.8                    -34.2
   slew violations, extracted              172                     82
   clock-pin slew at TT, worst             72.6                    58.5
   ======================================  ======================  ======================

The detailed route took 63 minutes on 8 threads, beside other runs, and
left one spacing marker on M3 between ``net4860`` and VSS. The routed
shard's 38 failing setup endpoints at SS were the write data of
``u_sram_bank0_lo``, ``u_sram_bank3_lo`` and ``u_sram_bank1_hi`` from the
write buffer's ``entry_valid`` (33 endpoints, worst -25.3 ps), the S4
operand from ``s3_buffer_hit`` (2, -16.5 ps) and the S3 forwarding line
from ``entry_row`` and ``lookup_row`` (3, -9.9 ps).

On the routed wires the flops' clock arrivals at SS (with the late
derate) spread from 410.3 to 499.0 ps, 426.8 to 473.2 ps from the 5th to
the 95th percentile, and the SRAMs' from 399.2 to 425.8 ps, with
``u_sram_bank2_hi`` and ``u_sram_bank3_hi`` the late ones. The tree stage's
placement estimate had put the flops within 28.4 ps and the SRAMs within
4.3 ps (section 4.1).

3.2 The post-route repair
-------------------------

.. code-block:: text

                                    SS setup           FF setup  SS hold  FF hold  slew
   routed, before repair            -25.3 (-371.7)     +189.1    -34.2    -55.0    82
   round 1, leaves balanced, split  -52.7 (-975.7)     +187.9    -5.6     -40.0    82
   round 1, slew repaired           -80.7 (-2,150.0)   +164.8    -5.6     -40.0    6
   round 1, legalised (estimate)    -67.9 (-2,890.3)   +173.8    +6.4     +4.5     14
   round 1, rerouted                -109.9 (-5,636.5)  +111.8    +6.4     -1.1     57
   round 2, legalised (estimate)    -3.9 (-3.9)        +227.1    +6.4     +3.1     11
   round 2, rerouted                -99.3 (-5,235.7)   +115.8    +6.8     +2.9     55

The first round moved 84 chain buffers out of late leaves and put 79 in
front of early ones, split two leaves over 54 ps of clock-pin slew at TT,
and took the hold cells from 2.52% to 4.19% of the cell area; its route
stopped once on DRT-1231 and then routed 4,051 nets with no marker left.
The second round took the hold cells to 4.69% and routed 1,594 nets with
none left. Clock-pin slew at TT was 58.5 ps routed, 56.5 ps after the first
round and 51.7 ps after the second. The stage ran 5,394 s and, by the rule
of section 2.3, kept the routed database: both rounds came out worse on
SS setup than the routed input, although both met hold at both corners.

Both rounds again lost their estimate on the reroute, by 42 ps in the
first and by 95 ps in the second, which only resized cells and added hold
cells and a few buffers, so the loss is not only on the new nets that the
scaled estimate covers. The first round's worst path, from
``u_pipe.u_write_buffer.next_match_slot[3][2]`` into the write data of
``u_sram_bank3_lo``, spends 237.6 ps in an OA222x2 behind a wire buffer of
the slew repair (``wire9186``) and 140.2 ps in a BUFx12f ahead of it: the
bank's write-data select reaches its 256 multiplexers through one long
buffered net. The balance itself took 27 ps of setup on the estimate
before any repair, since it moved the SRAMs to 30 ps ahead of the median
leaf where the routed tree had them later, and their write-data paths
lost that time.

Run 23's sign-off runs took the stage's output, which is the routed
database unchanged. After the stage, the top's ``make top-gds`` found the
stage's output older than its inputs and started the stage again: the
stage had copied the routed database with Tcl's ``file copy``, which
keeps the source's date. That second stage was stopped after two minutes,
having deleted its output. The views, GDS and netlist had already been
built from the first stage's output, and the output was copied again from
the routed database, which it equals, so that later targets in the clone
would not start the stage once more. The stage now sets its outputs'
dates.

4. Trials after the run
=======================

4.1 The shard's clock on the global route
-----------------------------------------

The routed tree's spread (section 3.1) was read against the two estimates
of run 23's global-routed database, all at SS with the late derate:

.. table:: Shard clock arrivals at SS by estimate (ps)

   ============================  ===================  ===================  ==============
   Parasitics                    Flops, 5% to 95%     Flops, min to max    SRAMs
   ============================  ===================  ===================  ==============
   placement estimate            449.3 to 471.2       443.8 to 476.2       418.5 to 423.2
   global-route estimate         456.8 to 507.5       445.6 to 534.1       427.5 to 460.5
   extracted, routed             426.8 to 473.2       410.3 to 499.0       399.2 to 425.8
   ============================  ===================  ===================  ==============

The global route's estimate reads about 35 ps late throughout but has the
routed tree's shape, with the same late leaves and the same two late SRAMs,
while the placement estimate, on which the tree stage trims, has none of
it. The global-route stage was made to balance the leaves on its own
estimate before the detailed route, with the procedure that the
post-route repair uses, moved into a file of its own
(flow/clock_balance.tcl, commit aeb6e15). On run 23's tree stage output:

.. table:: Global-route stage with the balance, run 23's tree (global-route estimate, ps)

   ==============================  ===================  ===================
   Figure                          Run 23               With the balance
   ==============================  ===================  ===================
   flops, 5% to 95%                456.8 to 507.5       479.0 to 496.5
   flops, min to max               445.6 to 534.1       471.0 to 511.0
   SRAMs                           427.5 to 460.5       446.0 to 463.1
   chain buffers out, in           none                 78, 90
   SS setup                        -35.2 (-664.8)       -66.2 (-2,697.3)
   FF hold                         -62.0 (-4,704.3)     -48.3 (-3,084.4)
   SS hold                         -32.5 (-106.5)       -0.6 (-1.1)
   ==============================  ===================  ===================

The balance costs setup on the same paths as the post-route balance: the
worst are ``u_pipe.lookup_row`` into the S3 forwarding line, the counters'
``freeze`` register into the counters, and the write buffer's
``entry_valid`` into the write data of ``u_sram_bank1_hi``, each with its
capture flop or SRAM early on the balanced tree.

The balanced database was routed in a trial (6 threads, 98 minutes beside
the run's sign-off and the other trials, 3 markers left) and extracted:

.. table:: Routed shard with and without the global-route balance (extracted, ps)

   ==============================  ===================  ===================
   Figure                          Run 23               With the balance
   ==============================  ===================  ===================
   flops at SS, 5% to 95%          426.8 to 473.2       447.9 to 473.4
   flops at SS, min to max         410.3 to 499.0       413.8 to 488.6
   SRAMs at SS                     399.2 to 425.8       414.6 to 437.1
   SS setup                        -25.3 (-371.7)       -114.4 (-3,287.3)
   SS hold                         -34.2 (-121.0)       -17.0 (-63.9)
   FF hold                         -55.0 (-2,891.0)     -36.1 (-1,255.6)
   slew pins                       82                   49
   router markers                  1                    3
   ==============================  ===================  ===================

The bulk of the flops came within 25.5 ps and hold and slew improved, but
the extremes stayed and setup fell to -114.4 ps, on 80 endpoints of the
S3 forwarding line from ``u_pipe.lookup_row``, with the write data of
``u_sram_bank1_hi`` and ``u_sram_bank3_lo`` next (-34.6 and -37.3 ps). The
balance at global route was therefore taken out of the global-route stage
again; the procedure stays in flow/clock_balance.tcl for the post-route
repair.

4.2 The repair's choice of database
-----------------------------------

The rule of section 2.3 kept the routed database, which misses hold at
both corners, SS hold by 34.2 ps, and has 82 slew pins, over a second
round that met hold everywhere with 55 slew pins and clock-pin slew under
the limit, at 74 ps more of setup miss. A hold, slew or router miss
breaks the part at any clock, a setup miss only at this one, so the stage
now ranks each candidate first by how many of those checks it misses and
then by its slow-corner setup. On this run's figures it would have kept
the second round (SS setup -99.3 ps, slew and clock-pin slew left).

4.3 The top's tree
------------------

The top was not built in this run. Its tree stage was tried on the
placement of run 20's top trial with run 19's shard views:

.. table:: Top tree stage trials on one placement (SS, ps; power on the tree-stage estimate at TT)

   ======================================  ========  ========  ========  ========
   Figure                                  Before    Long      Delay     Leaf
                                                     wires     cells     chains
                                                     first
   ======================================  ========  ========  ========  ========
   flops' spread on the estimate           77.9      50.7      43.6      46.6
   SS setup after the tree stage           -22.6     -39.0     -41.9     -35.5
   global route, SS setup                  -44.3     -64.9     -37.1     -81.8
   global route, TNS                       -4,354    -10,196   -1,427    -15,137
   global route, FF hold                   -8.4      -6.8      -7.2      -7.5
   ungated tree, power                     5.64 mW   5.33 mW   4.60 mW   4.03 mW
   ======================================  ========  ========  ========  ========

Each column adds one change to the one before: the tree's long wires
buffered before the trim, as in the shard (commit 3a5b0c1); the trims built
from the kit's delay cells HB2 to HB4 with a BUFx2 for the remainder,
since the chains in front of the closed payload gates toggle when idle
(same commit); and a flop leaf's chain in front of its buffer rather than
at its flops, which saves the clock buffer that the chain needed there
(commit a568627). The ungated tree's power is the sum over its cells at
full clock activity. The global-route setup differs by up to 45 ps
between trials whose worst paths are the same ones (a queue count into
a shard's launch register, launched some 85 ps after its capture with
the 5% derates), so it does not rank the tree changes,
and the worst of those paths was taken out at its cause (section 4.5).
With delay cells the trim needed eight passes on this placement, and on a
later trial it crept and did not end in twelve, so its target is now the
first pass's latest branch (commit b258cbc); it then ended in three
passes.

4.4 A lone flop's clock pin
---------------------------

The one clock pin over the limit, ``u_pipe.s3_request[190]_reg/CLK`` at
139.9 ps of slew at TT, is a flop at (2.1, 4.6) um, alone on the net of a
BUFx2 of a trim chain at (86.0, 54.8) um: a chain stands at its branch's
driver, and its stage next to the pins was a small delay buffer whenever
it drove one pin. That stage is now a clock buffer also when its wire is
longer than 10 um, as at the top (commit da973f7). On run 23's placement
the tree stage then left the flop behind a BUFx6f long-wire buffer 59 um
away, with the flops within 25.9 ps at SS, 883 hold cells (1.96%), -2.0 ps
of setup and -22.5 ps of FF hold; it has not been routed.

4.5 The request crossbar's selects registered
---------------------------------------------

In every trial above the worst global-route paths ran from a request
queue's count through its 3-bit compare and the arbiter's grant into the
195-bit select of the X2 launch register. The grant and each entry's
select are now registered from the next state of the counts, pointers and
turn, and assertions hold them equal to their decoded form (commit
3e4baa5). This is an RTL change after the freeze, and this section is its
reason. A top from synthesis with it and the tree changes above, on run
19's shard views, came out of global route at -41.1 ps (TNS -1,648 ps)
and -6.9 ps of FF hold, with no request-crossbar path among the worst ten;
those are now the network reorder buffer's head into its done bits and the
result crossbar's queue count into the host lane's write data. The cell
area fell by 3%.

A top built afterwards in the run's clone, at commit 3e4baa5 with run 23's
shard views (``SHARD_INSERTION_PS`` 350.2), came out of its tree stage at
-80.7 ps of SS setup, its worst paths from the lanes' hold and port
registers into I2's key and target, and out of global route at -178.0 ps (TNS
-44,512 ps), -19.2 ps of FF hold and 59 gcells of overflow. Its worst
paths there start at the new select registers: ``head_select[1][3]``
drives its 195 loads through five buffers in series (place13928 to
place13924, 32 to 43 loads each, 580 ps), launched 97 ps after the
capture clock with the derates. One register per select, with its loads
along the strip, leaves the placement's buffering a chain where the
decoded grant of the trial had a tree; copies of each select by bit group
beside their launch-register bits would bound that fanout. The build was
stopped at global route.

The top's bench, coverage and mutant runs passed with the change. The
mutant draw then held a new survivor, the turn kept while issuing, which
starves one lane on one shard while the shard's total stays at one request
per cycle. The interface datasheet now states that each lane gets at least
45% of the shard's requests over 700 cycles when both lanes send to one
shard, the one-shard run checks it, and a debug build of the RTL with that
fault failed it (lane 0 at 0% on shard 3). The top's mutant run then
caught it, with the three survivors of before.

5. Not run or open
==================

- The shard's sign-off of this run is FAIL: setup -25.3 ps at SS on the
  write data of three SRAMs from the write buffer's ``entry_valid``, hold
  at every corner (worst -55.0 ps at FF into the S3 forwarding line, 282
  endpoints), one M3 spacing marker between ``net4860`` and VSS, slew on
  81 pins at SS, and clock-pin slew of 139.9 ps at TT on
  ``u_pipe.s3_request[190]_reg/CLK`` alone, which the repair's own
  clock-slew session, reading leaves of four flops or more, did not see
  (section 4.4).
  The hold, routing and clock-pin misses are those of the routed database
  that the repair kept; both of its rounds had met hold.
- The hand-off views of the shard were not rebuilt (the ``rebuilt``
  check fails), since the make that builds them started the repair stage
  again (section 3.2); the top, the flat timing, the clock report, the
  targets and the clock, hold and power report were not run.
- The repair's reroutes lose setup against the estimate on the nets
  that it resizes as well as on new ones (section 3.2); the write-data
  select of each bank reaches its 256 multiplexers through one long
  buffered net, which the slew repair lengthens.
- The repair's ranking and the chain's clock buffer (sections 4.2 and
  4.4), and the top's tree and crossbar changes (sections 4.3 and 4.5),
  are judged at the tree stage or global route only.
- The request crossbar's registered selects each drive 195 loads, and in
  the clone's top build the placement buffered one of them as a chain of
  five buffers, -178.0 ps at global route (section 4.5); the change is
  kept, and the selects' fanout is open.
- The result crossbar has the same count-to-select structure as the
  request crossbar had (-35.8 ps at global route in the trial of section
  4.5) and was not changed.
- The shard's routed tree spreads 88.7 ps, and balancing it toward the
  median, at global route or after routing, costs the S3 forwarding line
  and the SRAMs' write data their setup; the SRAMs' 30 ps lead costs setup
  on the write-data paths, which are the worst routed class.
