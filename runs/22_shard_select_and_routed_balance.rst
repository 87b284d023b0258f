.. ==========================================================================
.. 22_shard_select_and_routed_balance.rst  Write data from flops, leaves
.. balanced on routed wires
.. ==========================================================================

=====================================================================
Run 22: the shard's write data from flops, its leaves balanced routed
=====================================================================

1. Result
=========

Run 22 was ``make signoff`` (``RUN=22``) in a fresh clone, started at
commit 41450fc and begun again from synthesis at commit 27d8bfc, after the
first change's global route (section 2.1), and its post-route repair
begun again from the routed database at commit ab8f790 (section 2.4). It
rebuilt the shard with its write data taken from flops and its post-route
repair balancing the clock leaves on the extracted wires. The shard's
global route came out with no overflow, at -52.6 ps of SS setup, and its
detailed route left one spacing marker after 30 passes; extracted, it
stood at -73.3 ps (TNS -3,774.3 ps), with no failing endpoint left from
S5's valid. The repair's balance narrowed the flops' clock arrivals at
SS from 425.6 to 468.0 ps (5th to 95th percentile) to 442.4 to 459.6 ps
in its first round, but each round's reroute lost slack against its
estimate (-62.5 ps estimated, -117.3 ps routed in the first round), and
in the second a few long new nets and one split clock leaf came out at
-263.4 ps of setup and 80.2 ps of clock-pin slew at TT. The stage failed
on its own checks, the run stopped without shard views, and the top was
not built. No sign-off verdict comes from this run, and the figures of
record stay run 19's.

2. Changes before the run
=========================

2.1 The write data of each bank from flops
------------------------------------------

On run 21's routed shard, the failing setup endpoints at SS, grouped by
start and end, were the SRAMs' write data from ``event_result_reg`` (230
endpoints, worst -106.6 ps), the S3 forwarding line from
``u_pipe.lookup_row`` (30, -49.8 ps), ``u_pipe.s4_operand`` (10,
-31.6 ps) and a few single paths. ``event_result_reg`` is S5's valid
bit. The write-data select of each bank, ``s5_write_bank[b] &&
!write_match_bank[b]``, took the valid through the buffer's match
(``write_match_slot``, the write's valid and the registered match of S5's
line), and synthesis built that into five levels of logic ahead of a
buffer tree over the bank's 256 OA222 cells. ``s5_write_bank[b]`` is set
only with S5's valid and write bits, so the select now takes the match
without the valid (``line_match_bank``, the OR of the registered
matches), and an assertion holds the implication (commit 41450fc).

Rebuilt with that change, the shard's global route still missed at
-46.8 ps on the same endpoints from ``event_result_reg``: the drain line,
the other input of the same multiplexer, was chosen by the first valid
entry that does not take S5's merge, and that choice also read the
write's valid. The choice now leaves the valid out, so that an entry that
holds S5's line stays whether S5 writes it or not (commit 27d8bfc). A
drain can then wait one cycle behind a request to its line that does not
write; the group's slots and the hold are unchanged. Both are RTL changes
after the freeze, and this section is their reason.

The bench, mutant and coverage runs of the shard passed on each change.
On the second, the mutant draw held one new survivor: the choice's
condition stuck at 1 for one slot of bank 2, which lets that slot drain
while it takes a merge, so that the merge is lost. Two cases were added
that buffer two or three lines behind reads and merge into the first or
the second slot while the bank is idle; a debug build of the RTL with
bank 2's first slot so stuck failed them (4 errors), but the sign-off
command's mutant still survived, so it sits on the last slot. A third
case merges into the last slot after the first two have drained; a debug
build with bank 2's last slot stuck failed it (4 errors), and the
shard's mutant run then caught 27 of 30, with the survivors of before.
Each case runs with every offset, so that each bank of each shard meets
it, and the read-back after each case checks the lines (commit bb2e238).

2.2 The clock leaves balanced on the routed wires
-------------------------------------------------

The tree stage trims each leaf with a private chain of delay buffers to
equal means on the placement estimate (408.5 to 427.7 ps in run 21). On
run 21's routed shard the leaves' means at SS spread from 410.9 to
490.5 ps, with the sinks inside a leaf within a few ps of its mean, and
the SRAMs stood at 393.7 to 428.7 ps: the shard's own sinks spanned
99.3 ps, which leaves the top nothing of the 100 ps skew limit. The late
leaves were mostly those with three chain buffers, the early ones those
with none to two (18 leaves had none, 63 one, 133 two, 85 three, 11 four
or five).

The post-route repair now moves each leaf toward the median of the flop
leaves' means on the extracted wires, and each SRAM toward that median
less its 30 ps lead, before its slew, setup and hold passes: a late leaf
loses buffers of its private chain, nearest its driver first, and an
early one gains buffers in front of its driver, one for each buffer
delay measured on the chains, rounded (commit 27d8bfc). On run 21's
routed shard this took 72 buffers out and put 161 in, and the sinks then
spanned 425.2 to 484.6 ps on the repair's estimate (59.4 ps); the setup
estimate went from -106.6 to -89.0 ps and SS hold from -18.0 to -5.3 ps
before the repair's own passes.

2.3 Slew in the post-route repair
---------------------------------

Run 21's repair stage failed on its own slew check: its second round left
107 pins over the limit against 78 before it, since only its first round
repaired slew and the first round's new nets came out of routing with up
to 882 ps of slew. Each round now repairs slew first, on the extracted
wires of the nets that it did not change (commit 41450fc).

Two of run 21's routed clock leaves of 30 to 34 um came out at 59.6 and
62.7 ps of clock-pin slew at TT against 60 ps, with their drivers' outputs
at 20 to 24 ps, so the rest was the leaf's wire. Before each round the
repair times the routed layout at TT alone, and each leaf whose farthest
flop sees more than 54 ps is cut across its longer side into two halves,
the second on a new buffer of the driver's kind fed from the driver's
input (commit 41450fc).

2.4 Router markers left by the route stage
------------------------------------------

Run 22's detailed route ended its 30 passes with one spacing marker on
M3 between ``net7665`` and the VDD rail at (82.08, 64.51) um. The repair
now routes again, with the nets that it changes, the signal nets that the
router's report of its input names (commit ab8f790); the run's repair
stage was started again for it, from the routed database.

3. The run
==========

3.1 Shard to detailed route
---------------------------

.. table:: Shard stages, run 21 against run 22 (SS setup, FF hold, ps)

   ======================================  ======================  ======================
   Stage                                   Run 21                  Run 22
   ======================================  ======================  ======================
   synthesis, cells                        21,508                  21,313
   hold cells after the tree stage         3.10%                   3.11%
   global route, estimate                  -57.2 / -41.7           -52.6 / -58.2
   global-route overflow                   0                       0
   detailed route                          25 passes, none left    30 passes, 1 left
   detailed route, extracted               -106.6 / -42.5          -73.3 / -44.2
   detailed route, extracted, TNS          -5,740.1                -3,774.3
   slew violations, extracted              78                      172
   clock-pin slew at TT, worst             62.7                    72.6
   ======================================  ======================  ======================

The detailed route took 52.5 minutes on 8 threads. No failing endpoint of
the routed shard starts at ``event_result_reg``. Its worst paths run from
``u_pipe.lookup_row`` into the S3 forwarding line, and from the
registered matches (``next_match_slot``) through the write-data select
into the SRAMs, where the select net's buffer tree and the SRAMs' lead of
33 to 50 ps over the flops' mean (section 3.2) make up the miss.

3.2 The post-route repair
-------------------------

.. code-block:: text

                                    SS setup           FF setup  SS hold  FF hold  slew
   routed, before repair            -73.3 (-3,774.3)   +200.7    -8.8     -44.2    172
   round 1, leaves balanced, split  -103.0 (-7,045.8)  +195.5    +2.4     -38.7    172
   round 1, legalised (estimate)    -62.5 (-1,866.7)   +208.0    +1.5     -3.6     0
   round 1, rerouted                -117.3 (-13,638.5) +146.8    +1.8     -6.0     62
   round 2, legalised (estimate)    -68.0 (-2,920.5)   +195.6    +7.0     +5.0     14
   round 2, rerouted                -263.4 (-3,790.6)  +66.7     +6.6     -17.8    32

The first round moved 70 chain buffers out of late leaves and put 108 in
front of early ones, split two leaves over 54 ps of clock-pin slew, and
added hold cells up to its 3% limit (hold cells 3.16% to 4.98% of the cell
area); its route stopped once on DRT-1231 and routed 5,789 nets with one
marker left. The second round took one chain buffer out and put 21 in,
split two leaves, took
the hold cells to 5.58%, and routed 2,457 nets with none left. The stage
ran 7,428 s and failed on its checks: SS setup -263.4 ps against -73.3 ps
before it, its total -3,790.6 ps against -3,774.3 ps, and clock-pin slew at
TT 80.2 ps against 72.6 ps.

Clock arrivals of the shard's sinks at SS on the extracted wires:

.. table:: Shard clock arrivals at SS (ps)

   ==========================  ===================  ===================  ==============
   Layout                      Flops, 5% to 95%     Flops, min to max    SRAMs
   ==========================  ===================  ===================  ==============
   routed, before repair       425.6 to 468.0       411.1 to 476.5       397.7 to 414.3
   after round 1               442.4 to 459.6       435.0 to 490.6       411.0 to 421.1
   after round 2               444.6 to 461.5       438.3 to 515.3       415.1 to 427.9
   ==========================  ===================  ===================  ==============

The first round brought the bulk of the flops within 17 ps of each other
and the SRAMs within 10 ps, 30 to 41 ps ahead of the flops' mean, but the
full span went from 78.8 ps to 79.6 ps and then 100.2 ps: the latest
leaves did not come in, since the balance moves a late leaf only by the
chain buffers that it has (18 of run 21's leaves had none), and in the
second round the latest flops were on a leaf that the split cut, whose new
buffer came out with 80.2 ps of clock-pin slew at TT.

The worst path after the second round, from
``u_pipe.u_write_buffer.next_match_slot[1][2]`` into the write data of
``u_sram_bank1_lo``, spends 340.4 ps in one AO21x1 and 95.7 ps in the
NOR2 ahead of it, on nets that the round changed; the worst path after the
first round, from ``u_pipe.lookup_row[7]`` into
``u_pipe.s3_buffer_line[247]``, spends 264.9 ps in an OA222 behind a wire
buffer of the slew repair and 81.5 ps in a hold cell (HB4xp67) that the
first round put on it. Both rounds timed their new and changed nets on
placement estimates, which their routes exceeded, as in run 21.

4. Top trial and idle power, not kept
=====================================

Idle power was 15.93% of full load in run 19 (11.84 of 74.29 mW of
standard cells at SS). Grouped by instance on run 19's final netlists
and its idle activity, the top's 8.18 mW of idle power were 4.48 mW in
its clock tree (3,181 cells), 1.23 mW in combinational cells, 1.11 mW in
the two lanes' flops (1,136, ungated port registers among them), 0.54 mW
in the two crossbars' flops and 0.38 mW in the reorder buffers'.

On run 20's top placement with run 19's shard views, the tree stage's
ungated clock cells took 5.64 mW on the tree-stage estimate, of which
1.94 mW in 1,214 delay buffers of the trim's chains and 973 of those
chains' buffers stood ahead of payload gates. A trial put each gate's
chain behind the gate, between its output and its tree, as far as the
gate's enable kept 60 ps of setup slack on the estimate: 684 buffers went
behind the gates, and the ungated clock cells came to 4.82 mW (-0.82 mW).
Its global route came out at -61.5 ps of SS setup and -9.7 ps of FF
hold, against -44.3 ps and -8.4 ps for the same top without it, with the
worst paths in the network lane's key registers. It was not kept.

5. Floorplan trial: each half of the line at one channel
========================================================

After the run, the shard's write-data drivers were read on its routed
layout: the first logic cell upstream of each SRAM data pin, through any
buffers. For ``u_sram_bank0_lo``, ``u_sram_bank1_hi``, ``u_sram_bank2_lo``
and ``u_sram_bank3_hi`` they stood 8.5 to 9.6 um from the pins on average,
but for the other four SRAMs 41.5 to 43.2 um, nearly all 128 of each over
25 um: the low half of every bank's write data was built in the west
channel and the high half in the east one, while each bank's two SRAMs
faced one channel, so the bank 0 and 2 high halves and the bank 1 and 3
low halves crossed two SRAMs to their pins. Run 21's routed shard had the
same split (41.5 to 43.5 um).

The floorplan now puts every bank's low half at the west channel and its
high half at the east one, the even bank's SRAM west of the odd bank's,
with the same SRAM sites, orientations by site and M4 track offsets. On
run 22's synthesis, with the flow of commit a1f0541 otherwise, the trial
was taken through the tree stage to global route:

.. table:: Floorplan trial against run 22 (global route, SS setup and FF hold in ps)

   ==================================  ===================  ===================
   Figure                              Run 22               Halves by channel
   ==================================  ===================  ===================
   write-data drivers, mean distance   8.5 to 43.2 um       8.5 to 9.6 um
   placement, SS setup (estimate)      -6.0                 -13.6
   hold cells after the tree stage     1,431 (3.11%)        971 (2.14%)
   standard-cell area after the tree   4,696.5 um2          4,622.0 um2
   global-route wire length            445,114 um           394,406 um
   global-route usage                  37.90%               33.06%
   global-route overflow               0                    0
   global route, SS setup              -52.6 (-2,698.6)     -40.5 (-1,265.9)
   global route, FF hold               -58.2 (-5,430.7)     -49.0 (-5,445.6)
   ==================================  ===================  ===================

The driver distances are run 22's routed layout against the trial's
placement. The change is kept, with the floorplan check brought to it: the
check passes on the trial's placement and fails on run 22's (13 misses, on
the halves' places and orientations), and still fails on its planted
faults. It has not been routed: a detailed route of the trial was started
on 4 threads and stopped for time after its second pass, with 7,904
violations against 9,001 after run 22's second pass. The RTL's comment on the read combine was brought to it, with
no change to the logic.

6. Not run or open
==================

- Neither level reached the sign-off command in this run, so no verdict,
  skew, insertion, flat timing, power or IR figure comes from it, and the
  figures of record stay run 19's. The top was not built.
- The post-route repair loses slack on its reroutes: both rounds' routed
  setup came out 55 to 195 ps worse than their estimates, on nets that
  they changed, and the first round's hold cells sit on setup-critical
  paths. Its estimates of changed nets are placement estimates. On the
  second round's worst path, the net from the NOR2x2 to the AO21x1
  (``_12977_``, one load) read 12.1 fF on the placement estimate, 93.5 fF
  on the estimate from the round's own incremental global route, and
  57.6 fF routed; the global route had already seen the detour before
  detailed routing. Its two cells stand 60 um apart in the channel west
  of ``u_sram_bank0_hi``, the NOR2x2 in the upper row of SRAMs and the
  AO21x1 in the lower, while the bit it makes is write data of
  ``u_sram_bank1_lo``, whose pins face the east channel (x = 72.3 um): the
  bit is made in the west channel and crosses two SRAMs to its pin, as
  the east banks' read data did before run 21's read combine was kept. The global-route estimate of the whole layout was
  read once (-800.1 ps, 160 slew pins, against -263.4 ps and 32 routed),
  so it overstates the unchanged nets; the repair does not yet use it.
- The routed balance leaves the latest leaves where they are when their
  chains are empty, and a split leaf's new buffer can come out with more
  clock-pin slew than the leaf it split.
- The shard's equivalence, gate-level and scan checks were not run on the
  new netlist; the CI's bench, mutant and coverage runs of the shard RTL
  passed on commit c80d65c, with all 12 CI steps.

