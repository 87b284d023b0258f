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

The picture is the routed top of run 13 (macros grey, standard cells blue).

## Targets and results

Figures marked 14a come from the shard of run 14 (runs/14_shard_closure.rst):
its layout was built at commit f924ad2 and signed off there with the
sign-off command, but not through `make signoff`, and the project's own
checks were not run on it. All other figures come from run 13
(runs/13_clean_checkout.rst): `make signoff` in a fresh clone at commit
004aced, with the RTL of the freeze. The top of the current commit (lane
port registers, power grid) has not been routed yet, so its figures are
run 13's. Timing is extracted, with 5% OCV, at the corner named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, shard, setup | 833 ps | WNS -80.4 ps SS (629 endpoints), TT and FF met (14a) | `signoff` slack |
| Core clock, top, setup | 833 ps | WNS -188.8 ps SS (59 endpoints), +6.8 ps TT, +74.3 ps FF | `signoff` slack |
| Hold, shard | 0 | -26.7 ps SS, -24.6 ps FF (scan hops between write-buffer entries) (14a) | `signoff` slack |
| Hold, top | 0 | -2.1 ps SS, -7.9 ps FF (host lane inputs) | `signoff` slack |
| Flat timing, both levels | 0 | setup -182.0 ps SS, +69.9 ps FF; hold -42.6 ps SS, -28.2 ps FF | `make flat-timing` |
| Request to result, no contention | at most 18 cycles | 16 cycles | bench run latency |
| Lane throughput, uniform flows | at least 98% | 100% | bench run workload |
| Both lanes on one shard | at least 98% | 100% | bench run one_shard |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| Mutants caught, shard | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff` mutants |
| Coverage, lines and branches | 90% | top 100% and 99.5%, shard 100% and 98.7% | `signoff` coverage |
| Shard utilization (plan's count) | 52% planned, 49% to 54% | 50.5% on the routed shard (4,493 of 8,890 um2) (14a, read from the final database; `make check-targets` not run) | own count |
| Shard die area | 20,300 to 21,300 um2 | 20,504 um2, 111.19 x 184.41 um (14a) | `signoff` goals |
| Channels between partitions | at most 12 um | 6.37 um | `make check-targets` |
| Skew, every flop and SRAM pin of both levels | 100 ps | 165.9 ps SS, 111.2 ps FF; the 14a shard's own sinks span 58.3 ps SS and 52.1 ps FF at its tree stage (run 13: 107.6 and 91.6) | `make clock-report`, tree report |
| Insertion delay | 600 ps core, 714 ps divided | 629.9 ps core, 597.0 ps axi_clk (SS) | `make clock-report` |
| Hold buffers | under 10% of cell area | shard 2.55% after the tree stage (14a), top 2.94% | tree report, `make check-targets` |
| SLVT share | at most 28% | shard 6.92%, top 1.81% of cells | `make check-targets` |
| Static IR drop | 1.0% shard, 2.0% top | shard VDD 0.43%, VSS 0.34% (14a); top VDD 4.23%, VSS 7.42% at bump sites | `signoff` ir |
| Idle power | at most 15% of full load | 15.04% (10.61 of 70.58 mW, standard cells at SS) | `make check-targets` |
| Scan shift through every chain | 4 a shard, 20 at the top | 4 of 4, 20 of 20 good | `make scan-sim-shard`, `scan-sim-top` |
| Routing, DRC, LVS | no marker, no class beyond a stock block's, no short | shard clean (14a); top 0 markers, 22 DRC, 6 shorts | `signoff` routing, drc, lvs |
| Sign-off | SIGNOFF PASS at both levels | shard FAIL (14a: 21 pass; fails slack, clock-pin slew, hand-off views and record; electrical open), top FAIL | `signoff run` |

## Status

RTL freeze is declared at commit 948cfef. Later RTL changes need a reason
from a report, a review or a failing test, given in their commit and run
record.

Closed: the interface datasheet and implementation plan (doc/), the plan
review table, the Python reference model and its tests, the two Murphi
models (`make model`), the RTL of both levels, the self-checking
testbench, constraints for modes func and shift at both levels, and the
flow from synthesis to GDS at both levels (scan, clock tree, global and
detailed route, the top's post-route repair, fill, extraction, views).
`make signoff` has run in a fresh clone through both layouts, both
sign-off runs and the project's own checks (run 13). It took two
invocations, since the first stopped at the top's clock tree, and the
second continued from the first one's checkpoints. At both levels the
design, structure, equivalence, RTL match, bench, gate-level, coverage,
mutant, crossing, power and grid checks pass, and the top's routing and
macro checks pass. Scan shift through all 24 chains and the four-state
reset run pass.
The hand-off views with their manifest (`make handoff`) and the clock,
hold and power report (`make clock-hold-report`) are written, and both
were tried on run 13's databases.

Run 14 rebuilt the shard with the outline of the die-area goal, a pin
strip without rows, a trimmed clock tree with scan chains in leaf order,
a lower placement density and a write-data select that no longer waits for
the read in S1. Its 14a layout routed clean in 34 minutes and passes
routing, DRC, LVS, IR drop, port skew and the outline goal at sign-off.
The top now has one port register per lane input, fixed at the die edge,
and a denser M7 to M9 power grid; that top was taken to global route
against 14a's views only.

Open: every item of signoff/pending. The shard misses setup (-80.4 ps SS,
write data), hold on scan hops between write-buffer entries, clock-pin slew
and slew, since it has no repair after routing. Run 14b, with the second
write-data fix, had not finished detailed routing. The top's figures are
still run 13's: setup and hold on the lane inputs, slew, port-register
skew and clock-pin slew, IR drop at bump sites, and 22 DRC markers and 6
shorts at the shards' pins. Across both levels skew, core insertion delay
and idle power were over their limits in run 13. The hand-off views in
handoff/ are run 13's. The design is not signed off.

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
