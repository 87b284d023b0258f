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

![Routed shard partition: eight SRAMs in two rows, logic in the two channels and the south band](doc/images/ctu_shard_final.png)

The picture is the routed shard of run 10 (SRAMs grey, standard cells blue).

## Targets and results

Figures come from commit 9e19271 (runs/table.rst, runs 09 and 10), whose
shard flow is unchanged since; the sign-off run of the shard used the RTL of
commit cc67124, which differs only in simulation checks. Timing is
extracted, with 5% OCV, at the corner named. The top was being routed at
the time of writing and has no figures of its own yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, shard, setup | 833 ps | WNS -216.3 ps SS, -41.1 ps TT | run 10, `signoff` slack |
| Hold, shard | 0 | -85.4 ps SS, -78.5 ps FF (port paths) | run 10, `signoff` slack |
| Request to result, no contention | at most 18 cycles | 16 cycles | bench run latency |
| Lane throughput, uniform flows | at least 98% | 100% | bench run workload |
| Both lanes on one shard | at least 98% | 100% | bench run one_shard |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| Mutants caught, shard | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff` mutants |
| Coverage, lines and branches | 90% | top 100% and 99.5%, shard 100% and 98.7% | `signoff` coverage |
| Shard utilization (plan's count) | 52% | 50.8% placed | run 09, floorplan check |
| Shard outline | | 107.24 x 183.87 um | run 10 |
| Channels between partitions | at most 12 um | 6.37 um | top floorplan |
| Skew, shard registers | 100 ps | 149.7 ps | run 10, `signoff` clocks |
| Insertion delay, shard | 600 / 714 ps in total | 358.5 ps inside the shard (SS) | run 10 |
| Hold buffers, shard | under 10% of cell area | 8.8% after the tree | run 09 |
| SLVT share, shard | at most 28% | 4.1% placed | run 09 |
| Static IR drop, shard | 1.0% of the 3% | 0.89% | run 10, `signoff` ir |
| Idle power | at most 15% of full load | not measured on the final layout | |
| Sign-off | SIGNOFF PASS at both levels | shard FAIL (21 pass, 6 fail), top not run | run 10 |

## Status

Closed: the interface datasheet and implementation plan (doc/), the plan
review table, the Python reference model and its tests, the two Murphi
models (`make model`), the RTL of both levels, the self-checking testbench,
constraints for modes func and shift at both levels, and the flow from
synthesis to GDS at both levels (scan, clock tree, global and detailed
route, fill, extraction, views). The shard routes with no router
violation. The project's own checks exist, each with a bad-input case:
scan shift through every chain, a four-state reset run, flat timing and
a clock report across both levels, and the targets that `signoff` does not
measure. The shard's scan shift run passes through its four chains.

Open: every item of signoff/pending. The shard misses setup on routed
write-data paths, hold on its port paths, skew, slew, and the routing,
DRC and LVS checks (corner-spacing markers and three wires lost in the GDS
merge). The top's routed database, its sign-off run, flat timing, the clock
report, the top's scan run and the target check have not been run on a
final layout. RTL freeze has not been declared. The design is not signed
off.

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

`build/` is the only output folder and is never committed.
