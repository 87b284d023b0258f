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

The picture is the routed top of run 15 (macros grey, standard cells blue).

## Targets and results

The figures come from run 15 (runs/15_post_route_repair.rst), built at
commit 5aff6d5 in build/: the shard from run 14a's detailed route through
the new post-route repair, and the top from synthesis. The sign-off command
ran on both levels with `--record`, and the project's own checks ran on
the final databases, each as its own step of scripts/signoff.sh. No single
`make signoff` invocation made these figures. Timing is extracted, with 5%
OCV, at the corner named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, shard, setup | 833 ps | WNS -22.6 ps SS (32 endpoints), +135.5 ps TT, +203.7 ps FF | `signoff` slack |
| Core clock, top, setup | 833 ps | WNS -87.3 ps SS (329 endpoints), outputs -39.3 ps SS (2); +98.1 ps TT, +184.8 ps FF | `signoff` slack |
| Hold, shard | 0 | met: +6.5 ps SS, +9.7 ps TT, +3.1 ps FF | `signoff` slack |
| Hold, top | 0 | met at SS; -7.2 ps TT, -21.0 ps FF (3 endpoints, host lane) | `signoff` slack |
| Flat timing, both levels | 0 | setup -87.3 ps SS, +139.0 ps FF; hold -12.0 ps SS, -21.0 ps FF | `make flat-timing` |
| Request to result, no contention | at most 18 cycles | 16 cycles | bench run latency |
| Lane throughput, uniform flows | at least 98% | 100% | bench run workload |
| Both lanes on one shard | at least 98% | 100% | bench run one_shard |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| Mutants caught, shard | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff` mutants |
| Coverage, lines and branches | 90% | top 100% and 99.5%, shard 100% and 98.7% | `signoff` coverage |
| Shard utilization (plan's count) | 52% planned, 49% to 54% | 51.4% (4,567 of 8,890 um2) | `make check-targets` |
| Shard die area | 20,300 to 21,300 um2 | 20,504 um2, 111.19 x 184.41 um | `signoff` goals |
| Channels between partitions | at most 12 um | 6.32 um | `make check-targets` |
| Skew, every flop and SRAM pin of both levels | 100 ps | 199.2 ps SS, 103.0 ps FF (top's own sinks 565.8 to 690.5 ps, shards' 491.3 to 609.1 ps, SS) | `make clock-report` |
| Insertion delay | 600 ps core, 714 ps divided | 690.5 ps core, 632.2 ps axi_clk (SS) | `make clock-report` |
| Cross-boundary hold | 0 | -12.0 ps SS (shard 3 to the result crossbar), -2.0 ps FF | `make clock-report` |
| Port-register skew | 41.65 ps | passes at both levels | `signoff` clocks |
| Clock-pin slew | 60 ps at TT | shard 75.4 ps (25 pins), top 160.1 ps (189 pins) | `signoff` clocks |
| Slew | 320 ps | shard 7 pins (worst 368.4 ps FF), top 27 pins (worst 420.4 ps SS) | `signoff` electrical |
| Hold buffers | under 10% of cell area | shard 3.85%, top 3.49% | `make check-targets` |
| SLVT share | at most 28% | shard 10.42%, top 3.76% of cells | `make check-targets` |
| Static IR drop | 1.0% shard, 2.0% top | shard VDD 0.44%, VSS 0.34%; top VDD 1.64%, VSS 2.06% at bump sites | `signoff` ir |
| Idle power | at most 15% of full load | 15.96% (11.89 of 74.49 mW, standard cells at SS) | `make check-targets` |
| Scan shift through every chain | 4 a shard, 20 at the top | 4 of 4, 20 of 20 good | `make scan-sim-shard`, `scan-sim-top` |
| Routing, DRC, LVS | no marker, no class beyond a stock block's, no short | clean at both levels (top DRC on the deck's 217 sampled windows) | `signoff` routing, drc, lvs |
| Sign-off | SIGNOFF PASS at both levels | shard FAIL (25 pass; fails setup; clocks and slew open), top FAIL (22 pass; fails setup, output setup, hold at TT and FF, and the shard abstract it was routed with; IR, clock-pin slew, slew and levels open) | `signoff run` |

## Status

RTL freeze is declared at commit 948cfef. Later RTL changes need a reason
from a report, a review or a failing test, given in their commit and run
record.

Closed: the interface datasheet and implementation plan (doc/), the plan
review table, the Python reference model and its tests, the two Murphi
models (`make model`), the RTL of both levels, the self-checking
testbench, constraints for modes func and shift at both levels, and the
flow from synthesis to GDS at both levels (scan, clock tree, global and
detailed route, post-route repair at both levels, fill, extraction,
views). At both levels the design, structure, equivalence, RTL match,
bench, gate-level, coverage, mutant, crossing, power, grid and routing
checks pass in run 15, and DRC and LVS find nothing at either level (the
top's runs failed only on run 13's pending rows, now removed). The shard's
hold, IR drop and outline goal and both levels' port-register skew pass.
The hand-off views with their manifest (`make handoff`) and the clock,
hold and power report (`make clock-hold-report`) are those of run 15.

Run 15 added a post-route repair stage to the shard: on run 14a's clean
route it took setup at SS from -80.4 to -22.6 ps and hold from -26.7 ps to
met, with a clean reroute. The top's lane port registers, fixed beside
their pins, now pass port-register skew, the top routes without shorts at
the shards' pins, and the new M7 to M9 grid takes the top's IR drop from
7.42% to 2.06% (VSS) at bump sites.

Open: every item of signoff/pending. The shard misses setup by 22.6 ps on
32 forwarding paths, clock-pin slew on write-buffer leaves and slew on 7
pins. The top misses setup on paths to the registers at the die edge,
hold at TT and FF on one host-lane path, clock-pin slew on leaves under
payload gates whose flops lie along the south edge, slew, and VSS drop by
0.06 points, and it was routed against run 14a's shard abstract, whose
obstruction edges the repair moved by up to 0.1 um. Across both levels
skew (199.2 ps), core insertion (690.5 ps), cross-boundary hold (-12.0 ps)
and idle power (15.96%) miss. The top's tree was balanced to a shard
latency measured with the shard's weak clock-port driver model, about
54 ps above the shard's latency inside the top
(runs/15_post_route_repair.rst, section 4). The RTL change of commit
4ff62a7, which takes the valid out of the shard's write-data select, was
returned to run 14a's form because its route did not finish, and comes
back with the next full run. No single `make signoff` invocation has
built run 15. The design is not signed off.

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
