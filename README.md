# Cutbank-CTU

Cutbank-CTU is the connection-tracking update engine of one DPU port. It
takes requests on a network lane and a host lane, orders each IPv4 key's
endpoints so that both directions of a flow share one line, and applies
update, insert, delete and query operations to a 4,096-line flow cache held
in four hardened shard partitions. Each shard runs a read-modify-write
pipeline over eight 256x128 SRAMs with a write-back buffer and same-line
forwarding. Results return to each lane in arrival order through a reorder
buffer on a 128x64 register file. Configuration and counters sit behind
AXI4-Lite. The block is built in ASAP7 at 1.2 GHz (833 ps).

![Routed top level: four shard partitions in a row, the strip with lanes, crossbars and reorder-buffer register files below](doc/images/ctu_top_final.png)

The picture is the routed top of run 17, the release run (macros grey,
standard cells blue).

## Release 1.0

Release 1.0 is commit 71a781f as `make signoff` builds it. Its figures
come from run 17 (runs/17_release.rst): `make signoff` in a fresh clone of
that commit with no `build/` folder, which ran to its end in one
invocation. Its layout and sign-off figures equal run 16's. Timing is
extracted, with 5% OCV, at the corner named.

Run 19 (runs/19_clone_and_pad.rst) rebuilt both levels at commit 88f0aac
on a new machine, with the flow changes made since: the shard's
post-route repair frees the nets of pins that lose their access (f8904e2,
not needed in this run), the top's tree stage clones the widest payload
gates and its global route chooses layers for resistance (eead5c2), and
the top's post-route repair pads shard inputs short of hold and repairs
slew with a margin (9c42000, 88f0aac). Its shard equals run 17's. The
figures below are run 19's. The clock and boundary classes improved on
run 17, while the top's setup got worse and three top checks that passed
in run 17 now fail (gate-level bench, routing, DRC).

Run 20 (runs/20_wire_calibration.rst) was stopped before sign-off. It
scales the kit's wire resistance and capacitance by 1.10 and 1.15 to match
the extraction (commit 5ddd868), and a top built on run 19's shard views
with it came out of detailed routing at -52.8 ps of setup (TNS -1,594 ps)
against run 19's -107.8 ps (TNS -26,551 ps), before its post-route repair,
and at -34.3 ps (TNS -204 ps) and -0.4 ps of hold at FF after it, in the
flow's own timing of the extracted layout (run 19: -114.5 ps).
The same commit makes the top's post-route repair estimate the nets that
it adds, which it had timed with no wire, and splits the shard's tall
clock leaves. The shard's detailed route did not converge in that run and
is now capped at 30 passes (commit f476e6b).

Run 21 (runs/21_shard_tree_and_read_combine.rst) rebuilt the shard from
synthesis with three changes found in run 20's layouts: each channel's
pair of SRAM read lines is kept as its own net, so synthesis no longer
merges all four banks into cells that pulled the east banks' read data
over the SRAMs (commit ba9d24e, an RTL change after the freeze with its
reason in that record); the payload gates stand beside their trees; and
the gated clock leaves are split at 40 um too. The shard's global route
came out with no overflow (run 20: 74) and its detailed route with no
violation in 25 passes (run 20: 3 left after 53), at -106.6 ps of setup
and -42.5 ps of FF hold on the extracted wires before repair. Its
post-route repair reached -40.2 ps of setup and +2.7 ps of FF hold in
its second round, but left 107 pins over the slew limit against 78 before
it, so the stage failed on its own slew check and the run stopped without
shard views; the top was not built in it. On the way the repair's
reroutes stopped on pins that lose their access points (DRT-1231), which
the stage now routes again in new sessions (commits 2fc7b9f and 2604c14).

Run 22 (runs/22_shard_select_and_routed_balance.rst) rebuilt the shard
with two more RTL changes after the freeze, each with its reason in that
record: every bank's write data now comes from flops, since S5's valid
no longer reaches the write-data select or the drain choice (commits
41450fc and 27d8bfc; a drain may wait a cycle behind a request to its
line that does not write). No failing endpoint of the routed shard starts
at S5's valid any more, and it routed at -73.3 ps of setup (TNS
-3,774 ps) against run 21's -106.6 ps (TNS -5,740 ps). Its post-route
repair now balances the clock leaves again on the extracted wires,
splits leaves over the clock-pin slew limit, repairs slew in every round
and routes again the nets that the router's report names. The balance
brought the flops' clock arrivals from the 5th to the 95th percentile
within 17 ps (42 ps before), but the repair's reroutes lost 55 to 195 ps of setup
against its estimates, and its second round ended at -263.4 ps of setup
and 80.2 ps of clock-pin slew at TT on a few nets and one split leaf, so
the stage failed on its own checks and the run stopped without shard
views; the top was not built in it. The bench gained three cases of
merges beside drains, which catch a mutant that the drain change had let
survive (commit bb2e238). After the run, the shard's floorplan was changed
so that every bank's low half faces the west channel and its high half
the east one: with each bank's halves at one channel, half of every bank's
write data had crossed two SRAMs to its pins. On run 22's synthesis this
took the global route from -52.6 to -40.5 ps of setup, with 11% less wire
and a third fewer hold cells after the tree (run 22, section 5); it has
not been routed.

Run 23 (runs/23_shard_floorplan_and_tree.rst) rebuilt the shard with that
floorplan, with the tree's long wires buffered before its trim (commit
7c616aa), and with a post-route repair that estimates new nets at 1.6
times their placement estimate, repairs hold before setup and keeps its
best round (commit 6286bc2). The shard routed at -25.3 ps of setup (TNS
-371.7 ps) against run 22's -73.3 ps, with 11% less wire and one router
marker. Both repair rounds met hold but lost 42 to 95 ps of setup on their
reroutes, so the stage kept the routed database, and the shard's sign-off
was SIGNOFF FAIL (23 passed): setup -25.3 ps, hold -55.0 ps at FF, one
marker, 81 slew pins and one clock pin at 139.9 ps of slew at TT. The top
was not built in the run. After it, a trial balanced the shard's clock
leaves at global route, whose estimate showed the routed tree's 88 ps
spread where the placement estimate showed 32 ps; routed, it improved
hold and slew but fell to -114.4 ps of setup, and was taken out again.
The repair now ranks its rounds by hold, slew and router misses before
setup (commit aeb6e15). At the top, the tree's long wires are buffered before the trim,
the trim chains are built from the kit's delay cells and stand in front of
a leaf's buffer (commits 3a5b0c1, a568627, b258cbc), which took the
ungated tree from 5.64 to 4.03 mW on the tree-stage estimate of one
placement, and the request crossbar's grant and head selects are
registered (commit 3e4baa5), which took its paths out of the worst at
global route in a trial; in a top built afterwards with run 23's shard
views one of those registers drove its 195 loads through five buffers in
series and set the worst path, -178.0 ps at global route (run 23, section
4.5). None of these has been through a detailed route.

Run 24 (runs/24_shard_drain_register_and_global_route_repair.rst)
rebuilt the shard from synthesis with the write-back buffer's drain
choice registered in copies (commit 3d48335), every tree wire over 40 um
buffered (commit 260b1e9) and setup repaired on the global route before
detailed routing (same commit). Its global route met setup after the
repair (+6.3 ps) with FF hold at -17.2 ps (run 23, with no such repair:
-35.2 and -62.0 ps), and extracted it stood at -26.1 ps of setup (TNS -86.2 ps against -371.7 ps), -10.3 ps of SS
hold and -18.9 ps of FF hold, with 8 router markers. The post-route
repair's first round met hold at both corners and cleared the router
markers, but its reroute took setup from -30.3 ps on its estimate to
-126.6 ps, on a slew buffer that it had put on the lookup's select tree,
and left 86 slew pins. The stage kept its second round (-121.2 ps, hold
met, 96 slew pins), and the shard's sign-off was SIGNOFF FAIL (22
passed): hold and clock-pin slew pass, while setup, slew, one short left
by the repair's reroute and the views fail. The write-data select, run
24's worst routed path, is now registered too (commit 4ceff33, global
route +10.3 ps in a trial, not routed). A top built to global route with
the crossbar's select copies on run 23's shard views came out at
-53.2 ps (TNS -4,406 ps) with no overflow, against -178.0 ps and 59
gcells over before them.

Run 25 (runs/25_shard_port_and_drain_mends.rst) rebuilt the shard from
synthesis with three RTL mends of its ports and write-back drain (commit
77dfd6a, see Status), in the flow of run 24, and took it to GDS and views
in the flow's own order. It came out of detailed routing with setup met
on the extracted wires (+1.1 ps at SS), hold at -38.6 ps at FF, 40 slew
pins and 7 router markers. The post-route repair met hold at every
corner and cleared the markers, but its reroutes took setup to -127.3 ps
(TNS -6,623 ps) with 123 slew pins at SS. The slew buffers that its first
round put on the east channel's write-data selects routed at nearly
three times their estimated wire, where the SRAM rows meet and the
global route left its one gcell of overflow (section 3.4 of that record).
The shard's sign-off gave SIGNOFF FAIL with 24 checks passed: bench,
gate-level runs, coverage, mutants, equivalence, routing, DRC, LVS, IR
drop, hold and clock-pin slew pass, setup and slew are open, and the
stale pending row for clock-pin slew and the hand-off views of run 19
fail. The top was built on the new views to global route at -123.6 ps
of setup, led by a new path from the `axi_rst_n` pin, which was then
counted from `axi_clk`, where it is sampled (commit 53a7c93). Built again
from its floorplan, the top reached global route at -62.6 ps with no
overflow, routed with no violation at -89.7 ps (TNS -13,316 ps) on the
extracted wires, and came out of its post-route repair at -13.8 ps of
setup and -5.9 ps of FF hold on the repair's estimate, and to GDS. Its
sign-off, flat timing and clock report have not been run.

The design is not signed off. The sign-off command gives SIGNOFF OPEN at
the shard (26 checks passed) and SIGNOFF FAIL at the top in run 19
(22 passed), and the release bars fail at both levels. The shards of
runs 23, 24 and 25, all SIGNOFF FAIL, do not replace run 19's as the
figure of record, since no top has been built on them.

## Targets and results

| Target | Limit | Measured (run 19) | Source |
|---|---|---|---|
| Core clock, shard, setup | 833 ps | WNS -22.6 ps SS (32 endpoints), +135.5 ps TT, +203.7 ps FF | `signoff` slack |
| Core clock, top, setup | 833 ps | WNS -114.5 ps SS (121 endpoints); outputs -5.0 ps SS (2); +100.5 ps TT, +173.2 ps FF | `signoff` slack |
| Hold, shard | 0 | met: +6.5 ps SS, +9.7 ps TT, +3.1 ps FF | `signoff` slack |
| Hold, top | 0 | -2.9 ps SS, -3.6 ps TT, -7.0 ps FF (1 endpoint, inside the host lane) | `signoff` slack |
| Flat timing, both levels | 0 | setup -114.5 ps SS, +170.8 ps FF; hold -2.9 ps SS, -7.0 ps FF | `make flat-timing` |
| Request to result, no contention | at most 18 cycles | 16 cycles | bench run latency |
| Lane throughput, uniform flows | at least 98% | 100% | bench run workload |
| Both lanes on one shard | at least 98% | 100% | bench run one_shard |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| Mutants caught, shard | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff` mutants |
| Coverage, lines and branches | 90% | top 100% and 99.5%, shard 100% and 98.7% | `signoff` coverage |
| Shard utilization (plan's count) | 52% planned, 49% to 54% | 51.4% (4,567 of 8,890 um2) | `make check-targets` |
| Shard die area | 20,300 to 21,300 um2 | 20,504 um2, 111.19 x 184.41 um | `signoff` goals |
| Top die area | at most 110,000 um2 | 105,572 um2, 467.154 x 225.990 um | `signoff` goals |
| Channels between partitions | at most 12 um | 6.32 um | `make check-targets` |
| Skew, every flop and SRAM pin of both levels | 100 ps | 110.3 ps SS, 94.7 ps FF (top's own sinks 515.7 to 569.9 ps, shards' 481.2 to 591.5 ps, SS) | `make clock-report` |
| Insertion delay, late arrival | 600 ps core, 714 ps divided | about 621 ps core (misses), 603 ps axi_clk, SS: run 19's midpoints 591.5 and 573.9 ps taken 5% late | `make clock-report` |
| Cross-boundary hold | 0 | met: +5.9 ps SS, +15.5 ps FF | `make clock-report` |
| Port-register skew | 41.65 ps | passes at both levels | `signoff` clocks |
| Clock-pin slew | 60 ps at TT | shard 75.4 ps (25 pins), top 51.9 ps (passes) | `signoff` clocks |
| Slew | 320 ps | shard 7 pins (worst 368.4 ps FF), top 65 pins at SS (worst 487.3 ps SS) | `signoff` electrical |
| Hold buffers | under 10% of cell area | shard 3.85%, top 4.18% | `make check-targets` |
| SLVT share | at most 28% | shard 10.42%, top 3.19% of cells | `make check-targets` |
| Static IR drop | 1.0% shard, 2.0% top | shard VDD 0.44%, VSS 0.34%; top VDD 1.80%, VSS 1.78% at bump sites | `signoff` ir |
| Idle power | at most 15% of full load | 15.93% (11.84 of 74.29 mW, standard cells at SS) | `make check-targets` |
| Scan shift through every chain | 4 a shard, 20 at the top | 4 of 4, 20 of 20 good | `make scan-sim-shard`, `scan-sim-top` |
| Routing, DRC, LVS | no marker, no class beyond a stock block's, no short | shard clean; top 4 router markers and 2 DRC markers (M4.S.2) at one place, LVS clean (DRC on the deck's sampled windows) | `signoff` routing, drc, lvs |
| Gate-level bench, final netlists | every test from every start state | shard passes; top passes from all four starts of the check with the bench of commit 05ce561 (run 19's netlist, `signoff run --only gatesim`); in the run itself it failed from start state 3 on a bench fault | `signoff` gatesim |
| Sign-off | SIGNOFF PASS at both levels | shard OPEN (26 pass; setup, clock-pin slew and slew open); top FAIL in the run (22 pass), on the open items and on a stale pending row and views that were then brought to run 19 | `signoff run` |

## Status

RTL freeze is declared at commit 948cfef, and the RTL of runs 17 and 19 is
that of commit 30e44ed. Later RTL changes need a reason from a report, a
review or a failing test, given in their commit and run record. Twelve
since: in the shard, commit ba9d24e keeps the shard's two column read
lines as nets (runs/21_shard_tree_and_read_combine.rst, section 2.3) and
changes no function, and commits 41450fc and 27d8bfc take S5's valid out
of the write-data select and the drain choice
(runs/22_shard_select_and_routed_balance.rst, section 2.1), the second of
which lets a drain wait a cycle behind a request to its line that does
not write; at the top, commit 3e4baa5 registers the request crossbar's
grant and head selects with no change of function
(runs/23_shard_floorplan_and_tree.rst, section 4.5). Three more change
no function: the request crossbar's head selects are kept in five copies
(commits dcdd1c3 and 3d48335), the write-back buffer's drain choice is
a register in four copies (commit 3d48335,
runs/24_shard_drain_register_and_global_route_repair.rst, section 2.1),
and each bank's write-data select is a register in four copies (commit
4ceff33, the same record, section 4.1). Commit 5b4df25 writes the
first two as flat vectors for the four-state run. Five more mend faults
against the interface datasheet, the plan or the AMBA AXI reset rule,
each with a bench case that fails without it (commit ed14504): in the
shard, the skid's second entry loads only when a push lands in it,
`busy` covers S5, and the drain choice's match takes S4's valid, so an
idle shard writes back its last entry and its clock stops (commit
77dfd6a); at the top, the AXI slave takes no channel at an edge that
samples `axi_rst_n` low and closes its response valids with its readies,
and the divider and root gates' test enables are `test_mode` alone
(commit 41beb53). Insertion delay is now judged on the late arrival with
5% OCV (commit 85ad451). The CI's twelve steps passed on commit 84f8353.

Closed: the interface datasheet and implementation plan (doc/), the plan
review table, the Python reference model and its tests, the two Murphi
models (`make model`), the RTL of both levels, the self-checking
testbench, constraints for modes func and shift at both levels, and the
flow from synthesis to GDS at both levels (scan, clock tree, global and
detailed route, post-route repair at both levels, fill, extraction,
views). `make signoff` builds both levels from a clean checkout and runs
every check in one invocation (run 17, 19,369 s). In run 19 the shard's
design, structure, equivalence, RTL match, bench, gate-level, coverage,
mutant, crossing, power, grid, routing, DRC and LVS checks pass, and so do
the top's except gate-level, routing and DRC. The shard's hold, IR drop
and outline goal, the top's IR drop, die area and clock-pin slew, both
levels' port-register skew, insertion delay, skew at FF and cross-boundary
hold pass. The hand-off views with their manifest (handoff/MANIFEST.txt,
`make handoff`) and the clock, hold and power report
(doc/clock_hold_report.rst) are those of run 19.

Open, each with its figure in signoff/pending and its cause in the run
records:

- Shard setup, -22.6 ps on 32 write-buffer paths into the S3 forwarding
  line in run 19, after three attempts (runs 13, 14a and 15, the last a
  post-route repair). The RTL change of commit 4ff62a7, which took the
  valid out of the write-data select, did not route (run 14b); with the
  read combine kept, run 22's shard with the write data from flops routed
  clean but for one marker, at -73.3 ps before repair, on the S3
  forwarding line and the select's buffer tree into the SRAMs, and run
  23's, with each half of the line at one channel, at -25.3 ps on the
  write data of three SRAMs. Run 24's, with the drain choice registered
  and setup repaired at global route, routed at -26.1 ps (TNS -86.2 ps)
  on the write-data select, which commit 4ceff33 registers too (not yet
  routed); the lookup into the S3 forwarding line follows at -17.1 ps.
- The shard's post-route repair loses setup on its reroutes: 55 to
  195 ps against its estimates in run 22, and 42 to 95 ps in run 23, where
  new nets were estimated at 1.6 times and the second round only resized
  cells and added hold cells (run 23, section 3.2). Run 23's stage kept
  the routed database, which misses hold; the stage now ranks hold,
  slew and router misses before setup. In run 24 the first round lost
  96 ps on its reroute (-30.3 to -126.6 ps) through a slew buffer on the
  lookup's select tree, which has the structure of the two selects now
  registered. In run 25 the first round lost 120 ps (+6.9 to -113.4 ps)
  the same way, on slew buffers on the east channel's write-data selects
  whose nets routed at nearly three times their estimate where the SRAM
  rows meet (run 25, section 3.4).
- Top setup, -114.5 ps into the enable of a cloned payload gate, through
  a buffer that the post-route repair added and timed with no wire
  (runs/20_wire_calibration.rst, section 2.2), and two outputs at
  -5.0 ps. Top hold, -7.0 ps at FF on one register inside the host lane.
  The repair now estimates its new nets and pads such registers; a full
  build with it has not reached sign-off.
- Skew at SS, 110.3 ps. The shard's own sinks spread 100.6 ps at SS
  (views of run 19), because its tree is trimmed on placement estimates
  and the routed leaf nets come out up to 60 ps later
  (runs/16_release.rst, section 5). The top's own sinks span 54.2 ps.
  Two balances of the shard's leaves moved them but lost setup, and were
  not kept (run 18). In run 20's routed shard, 85 ps of the worst setup
  path is this spread. Run 21 moved the payload gates, whose weak drive of
  long wires had made the gated leaves route late, beside their trees;
  its shard's sinks still spread 90 ps at global route, with the SRAMs 45
  to 55 ps ahead of the flops' mean where the trim aims at 30 ps. Run 22's
  post-route repair balances the leaves on the extracted wires: the
  flops' 5th to 95th percentile went from 42 to 17 ps, but the full span
  of flops and SRAMs stayed at 79 ps after its first round, held by
  leaves with no chain buffer to take out, and reached 100 ps after its
  second on a leaf that it split (run 22, section 3.2). In run 23 the tree stage's estimate put
  the flops within 28.4 ps and the routed tree spread them over 88.7 ps;
  the global route's estimate showed that spread, but a balance on it
  cost 89 ps of routed setup and was taken out (run 23, section 4.1).
- The shard's detailed route left 4 spacing violations where its SRAM
  rows meet (run 20, section 3.1). With the read combine kept, run 21's
  shard routed with none, but its post-route repair's first round came
  out at -153.3 ps with 164 slew pins on the routed select nets, against
  its estimate of -30.5 ps and none, and its second round at -40.2 ps
  with 107 slew pins, more than the 78 before repair, which fails the
  stage (run 21, section 3.2).
- Clock-pin slew on three tall write-buffer leaves of the shard (run 19,
  section 4.3). Those leaves sit behind payload gates, which the split of
  run 20 left out; run 21 splits them too, and its routed worst at TT was
  62.7 ps (run 22: 72.6 ps). The post-route repair splits routed leaves
  over 54 ps, but in run 22 one leaf it split came out at 80.2 ps. Run 23's
  routed leaves stood at 58.5 ps or less, but one flop's clock pin
  (`u_pipe.s3_request[190]_reg`) read 139.9 ps at TT, on a small delay
  buffer 134 um away; such a chain now starts with a clock buffer (commit
  da973f7, run 23, section 4.4).
- Slew on 7 shard pins and 65 top pins, most of the top's on the enables
  of the cloned gates.
- 4 router and 2 DRC markers on M4 at one place at the top (run 19,
  section 4.4), not traced. The gate-level failure from start state 3 was
  the bench's own (runs/20_wire_calibration.rst, section 2.4) and is
  fixed.
- Idle power, 15.93% against 15%. About half of the idle power is the
  top's ungated tree, most of it the trim's delay chains ahead of the
  payload gates. Putting a leaf's chain ahead of its own buffer, so that
  it needs no clock buffer of its own, saved 0.44 mW of the top's tree on
  the tree-stage estimate in a trial and cost setup on one leaf; it was
  not kept (run 21, section 2.4). On run 19's netlists the top's clock
  tree is 4.48 of its 8.18 mW of idle power; putting each payload gate's
  chain behind the gate where its enable had 60 ps to spare saved 0.82 mW
  of ungated tree on the estimate but cost 17 ps of setup at global route,
  and was not kept either (run 22, section 4). Trims built from the kit's delay cells,
  standing in front of a leaf's buffer, took the top's ungated tree from
  5.64 to 4.03 mW on the tree-stage estimate of one placement (run 23,
  section 4.3); the idle run has not been repeated on a top built with
  them.
- The divider gate's enable (from `axi_phase_reg`, launched at 578.1 ps,
  into the gate at the root) misses setup by 16.4 ps at SS in the clock,
  hold and power report (run 17: 9.3 ps). The root gates' enables meet it
  by 25.3 ps or more.
- The shard's 90 ps input hold budget is short by up to 70.8 ps at FF in
  that report (run 17: 103.4 ps). Flat timing, which is the check of the
  boundary, meets hold across it.
- The shard's sign-off is not PASS, so the top's `levels` item is open.
- No top holds the mended RTL to its end. Run 25's shard was built to
  GDS and signed off (SIGNOFF FAIL, setup -127.3 ps and 123 slew pins
  open); the top on its views was built to GDS, and its sign-off has not
  been run. The
  figures above are run 19's, from the RTL before the mends.
- Insertion delay judged on the late arrival: run 19's latest sink,
  591.5 ps at the midpoint, is about 621 ps late against 600 ps (not
  measured in that run, taken as 5% over the midpoint). The plan's own
  clock budget comes to about 617 ps late.

## Using the repository

The tools are those installed on the build machine: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus, KLayout, rumur for `make model`,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, mutants and coverage through `signoff`, the four-state reset run, shard flow to placement with its checks, floorplan check, early sign-off of both levels |
| `make shard-gds`, `make top-gds` | the flow of one level to GDS, each stage with a checkpoint under build/ |
| `make signoff` | both levels to GDS, `signoff` on each, then the scan, reset, flat-timing, clock and target checks (hours) |
| `make function` | lock, design and bench checks of both levels |
| `make model` | the Murphi models (outside CI) |
| `make pictures` | the layout pictures in doc/images |
| `make handoff RUN=label` | the hand-off views of both levels and their manifest in build/handoff (`make handoff-update` copies the small ones into handoff/) |
| `make clock-hold-report RUN=label` | the clock, hold and power report, doc/clock_hold_report.rst |
| `make top-bump-sources` | the top's bump feed points for the IR-drop sign-off, written to signoff/ctu_top_power.toml from the routed DEF |

`build/` is the only output folder and is never committed.
