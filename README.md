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

Figures come from run 13 (runs/13_clean_checkout.rst): `make signoff` in a
fresh clone at commit 004aced, which built both levels to GDS, ran the
sign-off command on each and the project's own checks on both final
netlists. The RTL is that of the freeze. Timing is extracted, with 5% OCV,
at the corner named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, shard, setup | 833 ps | WNS -182.0 ps SS, -9.1 ps TT, +84.7 ps FF | `signoff` slack |
| Core clock, top, setup | 833 ps | WNS -188.8 ps SS (59 endpoints), +6.8 ps TT, +74.3 ps FF | `signoff` slack |
| Hold, shard | 0 | -47.9 ps SS, -28.2 ps FF (scan paths inside the shard) | `signoff` slack |
| Hold, top | 0 | -2.1 ps SS, -7.9 ps FF (host lane inputs) | `signoff` slack |
| Flat timing, both levels | 0 | setup -182.0 ps SS, +69.9 ps FF; hold -42.6 ps SS, -28.2 ps FF | `make flat-timing` |
| Request to result, no contention | at most 18 cycles | 16 cycles | bench run latency |
| Lane throughput, uniform flows | at least 98% | 100% | bench run workload |
| Both lanes on one shard | at least 98% | 100% | bench run one_shard |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| Mutants caught, shard | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff` mutants |
| Coverage, lines and branches | 90% | top 100% and 99.5%, shard 100% and 98.7% | `signoff` coverage |
| Shard utilization (plan's count) | 52% planned, 65% at most | 58.2% on the routed shard (4,757 of 8,170 um2) | `make check-targets` |
| Shard outline | | 107.24 x 183.87 um | run 13 |
| Channels between partitions | at most 12 um | 6.37 um | `make check-targets` |
| Skew, every flop and SRAM pin of both levels | 100 ps | 165.9 ps SS, 111.2 ps FF | `make clock-report` |
| Insertion delay | 600 ps core, 714 ps divided | 629.9 ps core, 597.0 ps axi_clk (SS) | `make clock-report` |
| Hold buffers | under 10% of cell area | shard 8.92%, top 2.94% | `make check-targets` |
| SLVT share | at most 28% | shard 6.92%, top 1.81% of cells | `make check-targets` |
| Static IR drop | 1.0% shard, 2.0% top | shard 0.89%; top VDD 4.23%, VSS 7.42% at bump sites | `signoff` ir |
| Idle power | at most 15% of full load | 15.04% (10.61 of 70.58 mW, standard cells at SS) | `make check-targets` |
| Scan shift through every chain | 4 a shard, 20 at the top | 4 of 4, 20 of 20 good | `make scan-sim-shard`, `scan-sim-top` |
| Routing, DRC, LVS | no marker, no class beyond a stock block's, no short | shard 26 markers, 4 DRC, 1 short; top 0 markers, 22 DRC, 6 shorts | `signoff` routing, drc, lvs |
| Sign-off | SIGNOFF PASS at both levels | shard OPEN (21 pass), top FAIL | `signoff run` |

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

Open: every item of signoff/pending. The shard misses setup on its
write-data paths to the SRAM rows, hold on internal scan paths,
port-register skew and slew, since it has no repair after routing, and has
26 routing markers, 4 DRC markers and one short where its pin wires cross
the first row's VSS rail. The top misses setup and hold on the lane
inputs, slew, port-register skew and clock-pin slew on the lane port
registers, IR drop at bump sites, and has 22 DRC markers and 6 shorts at
the shards' pins. Across both levels skew, core insertion delay and idle
power are over their limits. The design is not signed off.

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
| `make top-bump-sources` | the top's bump feed points for the IR-drop sign-off, written to signoff/ctu_top_power.toml from the routed DEF |

`build/` is the only output folder and is never committed.
