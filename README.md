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

The picture is the routed top of run 11 (macros grey, standard cells blue).

## Targets and results

Figures come from the layouts built at commit cc67124 (runs/table.rst, runs
09 to 11): the shard's sign-off run, the top's own extracted timing, and
the project's flat timing, clock report and scan runs on both final
netlists. Timing is extracted, with 5% OCV, at the corner named. The top's
sign-off run was started on that layout and had not ended when these
figures were written.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, shard, setup | 833 ps | WNS -216.3 ps SS, -41.1 ps TT | run 10, `signoff` slack |
| Hold, shard | 0 | -85.4 ps SS, -78.5 ps FF (port paths) | run 10, `signoff` slack |
| Core clock, top, setup | 833 ps | WNS -111.4 ps SS (500 endpoints) | run 11, `signoff` slack |
| Flat timing, both levels | 0 | setup -216.3 ps SS, +53.2 ps FF; hold -86.1 ps SS, -34.4 ps FF | `make flat-timing`, func |
| Request to result, no contention | at most 18 cycles | 16 cycles | bench run latency |
| Lane throughput, uniform flows | at least 98% | 100% | bench run workload |
| Both lanes on one shard | at least 98% | 100% | bench run one_shard |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| Mutants caught, shard | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff` mutants |
| Coverage, lines and branches | 90% | top 100% and 99.5%, shard 100% and 98.7% | `signoff` coverage |
| Shard utilization (plan's count) | 52% | 50.8% placed | run 09, floorplan check |
| Shard outline | | 107.24 x 183.87 um | run 10 |
| Channels between partitions | at most 12 um | 6.37 um | top floorplan |
| Skew, every flop and SRAM pin of both levels | 100 ps | 197.4 ps SS, 112.9 ps FF | `make clock-report` |
| Insertion delay | 600 ps core, 714 ps divided | 641.5 ps core, 615.6 ps axi_clk (SS) | `make clock-report` |
| Hold buffers, shard | under 10% of cell area | 8.8% after the tree | run 09 |
| SLVT share, shard | at most 28% | 4.1% placed | run 09 |
| Static IR drop, shard | 1.0% of the 3% | 0.89% | run 10, `signoff` ir |
| Idle power | at most 15% of full load | not measured on the final layout | |
| Scan shift through every chain | 20 chains at the top | 20 of 20 good | `make scan-sim-top` |
| Sign-off | SIGNOFF PASS at both levels | shard FAIL (21 pass, 6 fail), top not finished | run 10 |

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
merge). The top misses setup on request-crossbar paths and hold on lane
inputs, and gate-level runs from an all-ones start stop on a shard check.
Across both levels skew and core insertion delay are over their limits.
Flat timing in mode shift, the target check (idle power among it) and
the top's full sign-off verdict were not finished on the final layouts. RTL freeze has not been declared. The design is not signed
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
