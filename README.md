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

The picture is the routed top of run 12 (macros grey, standard cells blue).

## Targets and results

Figures come from run 12 (runs/12_first_full_pass.rst): the sign-off run
of each level on its layout and the project's own checks on both final
netlists, built from the flow and RTL of commit 854e67d. Timing is
extracted, with 5% OCV, at the corner named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, shard, setup | 833 ps | WNS -182.0 ps SS, -9.1 ps TT, +84.7 ps FF | `signoff` slack |
| Core clock, top, setup | 833 ps | WNS -231.5 ps SS (78 endpoints) | `signoff` slack |
| Hold, shard | 0 | -79.1 ps SS, -72.5 ps FF (port paths) | `signoff` slack |
| Hold, top | 0 | -15.0 ps SS, -17.2 ps FF (net lane inputs) | `signoff` slack |
| Flat timing, both levels | 0 | setup -187.4 ps SS, +84.7 ps FF; hold -52.2 ps SS, -28.2 ps FF | `make flat-timing` |
| Request to result, no contention | at most 18 cycles | 16 cycles | bench run latency |
| Lane throughput, uniform flows | at least 98% | 100% | bench run workload |
| Both lanes on one shard | at least 98% | 100% | bench run one_shard |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| Mutants caught, shard | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff` mutants |
| Coverage, lines and branches | 90% | top 100% and 99.5%, shard 100% and 98.7% | `signoff` coverage |
| Shard utilization (plan's count) | 52% planned, 65% at most | 58.2% on the routed shard (4,757 of 8,170 um2) | `make check-targets` |
| Shard outline | | 107.24 x 183.87 um | run 12 |
| Channels between partitions | at most 12 um | 6.37 um | `make check-targets` |
| Skew, every flop and SRAM pin of both levels | 100 ps | 180.4 ps SS, 117.4 ps FF | `make clock-report` |
| Insertion delay | 600 ps core, 714 ps divided | 643.2 ps core, 616.1 ps axi_clk (SS) | `make clock-report` |
| Hold buffers | under 10% of cell area | shard 8.92%, top 2.66% | `make check-targets` |
| SLVT share | at most 28% | shard 6.92%, top 1.74% of cells | `make check-targets` |
| Static IR drop | 1.0% shard, 2.0% top | shard 0.89%; top VDD 4.23%, VSS 7.43% at bump sites | `signoff` ir |
| Idle power | at most 15% of full load | 14.88% (10.46 of 70.33 mW, standard cells at SS) | `make check-targets` |
| Scan shift through every chain | 4 a shard, 20 at the top | 4 of 4, 20 of 20 good | `make scan-sim-shard`, `scan-sim-top` |
| Routing, DRC, LVS | no marker, no class beyond a stock block's, no short | shard 26 markers, 4 DRC, 1 short; top 0 markers, 14 DRC, 4 shorts | `signoff` routing, drc, lvs |
| Sign-off | SIGNOFF PASS at both levels | shard FAIL (21 pass), top FAIL (21 pass) | `signoff run` |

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
Both levels have been signed off in full with the installed command, in
both modes at SS, TT and FF. At both levels the design, structure,
equivalence, RTL match, bench, gate-level, coverage, mutant, crossing,
power and grid checks pass, and the top's routing check passes. The
project's own checks ran on the final netlists: scan shift through all 24
chains and the four-state reset run pass.

Open: every item of signoff/pending. The shard misses setup on its
write-data paths to the SRAM rows, hold on its port paths, port-register
skew and slew, and has 26 routing markers, 4 DRC markers and one short
where its pin wires cross the first row's VSS rail. The top misses setup
and hold on net lane inputs, slew, port-register skew and clock-pin slew,
IR drop at bump sites, and has 14 DRC markers and 4 shorts at the shards'
edges; it was built against the shard views of before the shard's last
reroute. Across both levels skew and core insertion delay are over their
limits. `make signoff` has not yet been run from a clean checkout to its
end. The design is not signed off.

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
