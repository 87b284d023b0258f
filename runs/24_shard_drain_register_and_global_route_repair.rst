.. ==========================================================================
.. 24_shard_drain_register_and_global_route_repair.rst  Shard run 24
.. ==========================================================================

==========================================================================
Run 24: the shard's drain choice registered, its tree and global route
==========================================================================

1. Result
=========

Run 24 rebuilt the shard from synthesis at commit 3d48335 with three
changes: the write-back buffer's drain choice registered in copies, the
tree's wires buffered at 40 um, and setup repaired on the global route
before detailed routing (section 2). Its global route met setup after
the repair (+6.3 ps) with FF hold at -17.2 ps (run 23, with no such
repair: -35.2 and -62.0 ps), and
extracted it stood at -26.1 ps of setup with a TNS of -86.2 ps (run 23:
-371.7 ps), -10.3 ps of SS hold and -18.9 ps of FF hold (run 23: -34.2
and -55.0 ps). Its post-route repair met hold at both corners in both
rounds, but each reroute lost about 95 ps of setup, and the round kept
ended at -121.2 ps with 96 slew pins. The sign-off command gave SIGNOFF
FAIL (22 checks passed): hold and clock-pin slew pass, and setup, slew,
one short and the views fail (section 3.3). Run 19's shard, at SIGNOFF
OPEN, stays the figure of record, and the top was not built. The worst
routed path, the write-data select, is now registered as well (section
4.1).

2. Changes before the run
=========================

2.1 The drain choice from flops
-------------------------------

On run 23's routed shard the worst setup class ran from the write-back
buffer's ``entry_valid`` and ``next_match_slot`` flops through the drain
choice (NAND2, AND3, OR4) and a tree of four buffers to the 256 AND-OR
cells of each bank's drain line and on to the SRAM write data. The
post-route repair's slew pass put a BUFx16f on that tree's long net, and
its reroute set the worst path of both repair rounds (``wire9186``,
239.8 ps into one OA222). The drain choice is now a register loaded
from the entries' next state (commit 3d48335, an RTL change after the
freeze): the first valid entry of each bank that the next write does
not match. It is kept in one copy per 64 bits of the line, and an
assertion holds each register equal to the choice decoded from the
entries. The function is unchanged, and the interface datasheet is not
affected. Synthesis kept the copies only after a keep attribute was set
on every register named ``*_copy`` right after elaboration
(``flow/synth.tcl``). The attribute written in the RTL reached only one
process of a generate loop, and the request crossbar's select copies of
commit dcdd1c3 had been merged back into 40 flops by it. With the
attribute set in synthesis the crossbar has its 200 select flops.

The mutant draw of the new RTL held two new survivors, a reset write of
one ``entry_valid`` and one of ``drain_pick``. A buffer entry that stays
valid through a reset drains while the sweep runs, and the drain takes
its bank from the sweep in that cycle, so one of the first rows keeps its
old line. The bench's reset case with full groups now holds lines in the
first eight rows of the bank and resets at 16 offsets that rotate over
the four shards (commit 010b28d). It kills both. The shard's survivors
are the three of run 23 (a request bit that no result shows, a packet
count bit and the forward count's carry). At the top one new survivor
remains, a reset write of shard 2's first ``drain_pick`` register. The
same fault written into the RTL of every shard is caught by the reset
case in a debug build, and why the top's netlist draw is not was not
traced.

2.2 The tree's wires at 40 um
-----------------------------

On run 23's routed shard one level-3 tree buffer drove leaves 70 to
100 um away, and those leaves came 100 ps after the gated write-buffer
leaves at SS and FF alike, which set the FF hold misses into the S3
forwarding line (-55.0 ps). The resizer's own wire limit for BUFx16f is
135 um. The tree stage now buffers every tree wire over 40 um, before and
after the trim (commit 260b1e9). On run 23's placement, at global route:

.. table:: Shard tree variants on run 23's placement and RTL (global-route estimate, ps)

   ==========================================  ================  ================
   Figure                                      commit da973f7    wires at 40 um
   ==========================================  ================  ================
   SS setup before repair (TNS)                -49.5 (-1,808)    -39.8 (-1,956)
   FF hold (TNS)                               -41.2 (-3,367)    -16.1 (-207)
   flops at SS, min to max                     438.3 to 521.1    452.2 to 529.0
   flops at SS, 5th to 95th percentile         453.3 to 496.2    465.2 to 507.5
   flops at FF, min to max                     239.4 to 299.6    249.3 to 291.1
   flops at FF, 5th to 95th percentile         244.6 to 283.7    257.1 to 283.5
   SRAMs at SS                                 414.2 to 444.6    432.0 to 447.8
   SS setup after the repair of section 2.3    -4.5 (one pass)   +5.3 (two)
   ==========================================  ================  ================

The first column is the tree stage of commit da973f7 (run 23's tree with
the chain fix of section 4.4 of run 23's record). Both were routed
globally by the same stage. The 40 um tree spreads the flops 42 ps at FF
against 60 ps and cuts FF hold from -41.2 to -16.1 ps, at 12 ps more
insertion and the same spread at SS.

2.3 Setup repair on the global route
------------------------------------

The global-route stage now repairs slew and setup on the global-route
estimate, legalises, routes the changed nets again and repeats until
setup holds on the new routes, three passes at most (commit 260b1e9).
Hold is left to the post-route repair, because at global route the hold
misses ended at the S3 forwarding line, where delay cells cost setup. On
run 23's tree the first pass took setup from -35.2 to +10.0 ps, and the
reroute to +2.6 ps. On the 40 um tree the first reroute lost 49 ps
(+8.9 to -40.1 ps), and the second pass ended at +5.3 ps. The same
repair at the top (trial on a top built to global route) took setup from
-83.4 to -11.6 ps, lost it again on the reroute (-73.1 ps), and its
second pass stopped with GRT-0232, so the top's stage is unchanged.

3. The run
==========

3.1 Shard to detailed route
---------------------------

The run was ``make shard-route`` and the extraction (``RUN=24``) in a
fresh clone at commit 3d48335, from synthesis. A first start at commit
dcdd1c3, from run 23's placement, was stopped in its tree stage when the
drain change of section 2.1 was written. The post-route
repair, final stage, GDS and views followed in one ``make shard-gds
shard-views`` at the same commit, and the sign-off command at commit
5b4df25, whose RTL is the same logic written as flat vectors (section
2.1; the synthesized flops of both are the same by name and type).

.. table:: Shard stages, run 23 against run 24 (SS setup, FF hold, ps)

   ===========================================  ==================  ==================
   Stage                                        run 23              run 24
   ===========================================  ==================  ==================
   cells after placement                        21,313              23,182
   global route, before repair (TNS)            -35.2 (-664.8)      -48.5 (-1,076.2)
   global route, FF hold before repair (TNS)    -62.0 (-4,704.3)    -18.1 (-239.1)
   global route, setup after repair (TNS)       no repair           +6.3 (0.0), 2 passes
   global route, FF hold after repair (TNS)     no repair           -17.2 (-311.8)
   global route, overflow                       0                   0
   detailed route, passes and time              24, 63 min          30, 92 min
   detailed route, markers left                 1                   8
   extracted, SS setup (TNS)                    -25.3 (-371.7)      -26.1 (-86.2)
   extracted, SS hold (TNS)                     -34.2               -10.3 (-38.9)
   extracted, FF hold (TNS)                     -55.0               -18.9 (-228.3)
   extracted, slew pins at SS                   82                  78
   ===========================================  ==================  ==================

Run 23's cell count is after its tree stage and run 24's after
placement; the tree stage adds the trim chains and hold cells. The
global-route repair met setup on the global-route estimate, and the
detailed route then lost 32 ps against it on one path. The worst routed
path is no longer the drain choice. It runs from ``next_match_slot``
through the OR of each bank's matches (``line_match_bank``) and a tree of
three buffers to the write-data multiplexers of bank 0's high SRAM:

.. code-block:: text

   80.3  545.2 ^ u_pipe.u_write_buffer.next_match_slot[0][0]_reg/QN (SDFHx1_ASAP7_75t_L)
   76.5  648.6 v _26684_/Y (OR4x1_ASAP7_75t_SL)
  122.4  836.5 v place4466/Y (BUFx10_ASAP7_75t_L)
  148.7  985.2 v place4463/Y (BUFx2_ASAP7_75t_SL)
   71.9 1154.4 ^ _26953_/Y (OA21x2_ASAP7_75t_R)
   11.1 1202.7 ^ u_sram_bank0_hi.u_macro/wd_in[45] (fakeram_256x128)
        -26.1   slack (VIOLATED)

The next worst class is the lookup into the S3 forwarding line
(``lookup_bank`` to ``s3_buffer_line``, -17.1 ps). The FF hold misses
are 54 endpoints at global route, mostly ``s1_request`` into
``s2_request`` and scan hops into the write-back entries, with 500 ps or
more of setup slack.

3.2 The post-route repair
-------------------------

The repair ran its two rounds on the routed database and its sign-off
SPEF (figures are the stage's own STA, SS setup and FF hold with TNS, and
slew pins at SS):

.. code-block:: text

   round 1, extracted          -26.1     -86.2   FF hold  -18.9   -228.3   slew 78
   clock leaves balanced       -28.4     -98.9            -20.7   -889.6        78
   slew repaired               -66.4    -707.2            -20.7   -889.6         2
   hold repaired               -80.5  -3,536.3             +5.0      0.0         2
   setup pass 4                -28.6    -299.6             -0.3     -0.3         3
   legalised                   -30.3    -312.6             +3.9      0.0         3
   round 1, rerouted          -126.6  -2,816.4             +1.5      0.0        86
   round 2, legalised         -105.4  -1,843.1             +4.8      0.0        42
   round 2, rerouted          -121.2  -2,718.2             +3.5      0.0        96

Round 1 changed 967 cells, routed 2,047 changed nets and 2,163
neighbouring nets again, and its route ended with no marker. Its slew
pass alone cost 38 ps of setup on the estimate, and after the reroute the
worst path ran through one of its buffers, ``wire8863``, on the lookup's
select tree into the S3 forwarding line: 204.1 ps on the next stage,
-126.6 ps at the endpoint. The lookup's select has the structure that the
drain choice and the write-data select had (section 4.1), a decoded
match driving 256 multiplexers through a tree of buffers, and every
repair that touches that tree loses on the reroute. Round 2 resized
cells and added hold cells (158 cells, 822 nets routed again).
Both rounds met hold at both corners in both modes (round 2: +12.0 ps at
SS, +3.5 ps at FF) and missed only on slew, and the stage kept round 2
by its ranking (the routed database missed hold, slew and clock-pin
slew): SS setup -121.2 ps (TNS -2,718.2 ps), 96 slew pins at SS, one
router marker. The stage took 6,326 s.

.. code-block:: text

   routed     misses 7 (func SS hold, func FF hold, func slew, shift SS hold, shift FF hold, shift slew, clock-pin slew), SS setup -26.1 ps, total -86.2 ps
   round 1    misses 2 (func slew, shift slew), SS setup -126.6 ps, total -2816.4 ps
   round 2    misses 2 (func slew, shift slew), SS setup -121.2 ps, total -2718.2 ps
   kept: round 2

3.3 Sign-off
------------

``signoff run signoff/ctu_shard.toml --record`` on run 24's shard gave
SIGNOFF FAIL with 22 checks passed:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.12122 ns (at least 0), u_pipe.lookup_row[7]_reg/QN to u_pipe.s3_buffer_line[168]_reg/D; 42 of 13524 endpoints miss, by 2.718 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 96 pins over; worst _19746_/B1 0.5181 ns (at most 0.32)
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VDD to net3344
   FAIL  clocks       10 of 11 items passed
         fail pending/slew/*: nothing fails under the pending row ctu_shard:clocks:slew/*: remove the row
   FAIL  routing      4 of 6 items passed
         fail shorts: 1 shorts: VDD to net3344 on M3 at 76.588 96.390 um
   SIGNOFF FAIL ctu_shard (not signed off): 22 passed; failed: routing, lvs, clocks, rebuilt; open: slack, electrical

Hold passes at every corner and mode, and so does clock-pin slew, whose
pending row the check now asks to remove. Setup and slew are worse than
run 23's (-25.3 ps, 81 pins), because the kept round is the repair's. The
one short is the marker that the repair's second reroute left, a wire of
``net3344`` on the VDD rail on M3. Bench, gate-level bench, coverage,
mutants, equivalence, DRC, IR, power, grid and goals pass. The hand-off
views were not rebuilt into the repository, since the shard does not
pass and run 19's stay the views of record.


4. Changes and trials after the run
===================================

4.1 The write-data select from flops
------------------------------------

Each bank's write-data select (S5's line or the drain line) was decoded
in the cycle from S5's write-bank flop and the OR of the bank's match
flops, and set run 24's worst routed path (section 3.1). It is now four
registers per bank, loaded from the next state of both, each driving
64 bits of the bank's write data, with an assertion against the decoded
select (commit 4ceff33, an RTL change after the freeze that changes no
function). The shard's bench, coverage and mutants and the four-state run
pass on it, with the same three shard survivors. Built from synthesis to global route at that
commit outside the run, the shard met setup at +10.3 ps after two
repair passes (-51.6 ps before), with FF hold at -14.8 ps and no
overflow; its worst paths are the lookup into the S3 forwarding line. It
has not been routed.

4.2 The top with the request crossbar's select copies
-----------------------------------------------------

A top built from synthesis to global route at commit 3d48335 with run
23's shard views (outside the run) shows what the crossbar's select
copies do, against the top built in run 23's clone at commit 3e4baa5
with the same views:

.. table:: Top global route with run 23's shard views (estimate, ps)

   ===========================  ==================  ==================
   Figure                       commit 3e4baa5      commit 3d48335
   ===========================  ==================  ==================
   SS setup (TNS)               -178.0 (-44,512)    -53.2 (-4,406)
   FF hold                      -19.2               -24.8
   overflow, gcells             59                  0
   ===========================  ==================  ==================

No request-crossbar path is among the ten worst. Those are the result
crossbar's arbiter from ``queue_count`` into the reorder-buffer write
registers (-53.2 ps), which has the same count-to-select structure that
the request crossbar had, and the lanes' ``hold_valid`` into ``i2_key``
(-45.6 ps). The FF hold miss is on ``scan_in[18]`` into shard 3.
The global-route repair of section 2.3 was tried on a top built in the
same way at commit dcdd1c3, whose crossbar copies synthesis had merged:
-83.4 ps before repair, -11.6 ps after it, -73.1 ps after the reroute,
and GRT-0232 (routing congestion too high) in the second pass.

5. Not run or not checked
=========================

The top was not built in the run, since its views would come from a
shard that fails sign-off. The
write-data select change (section 4.1) and the top's crossbar copies are
judged at global route only. The release bars, flat timing, the clock
report, the target check and the scan runs were not run on run 24's
shard. Why the top's new mutant survivor passes the reset case was not
traced (section 2.1). The cause of the global-route
repair's first-reroute loss, taken back by its second pass, was not
traced.
