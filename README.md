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

The picture is the routed top of run 25 (macros grey, standard cells blue).

## State

The design is not signed off. The figures in this file are those of run 25
(runs/25_shard_port_and_drain_mends.rst): `make signoff` with `RUN=25` of
commit a8b45ec, the first layout of both levels with the RTL as it stands.
Its shard stages were built at commit db59ab2, whose shard inputs are
those of a8b45ec byte for byte. The sign-off runs of record were repeated
on the same databases at commit ce32d55, once signoff/pending and
handoff/ held run 25's rows and views:

- `ctu_shard`: SIGNOFF OPEN, 27 checks passed; setup and slew open.
- `ctu_top`: SIGNOFF OPEN, 26 checks passed; setup, hold, slew, clock-pin slew and the shard level open.

Each open item stands in signoff/pending with its figure and in run 25's
record with its cause. The release runs (`--release`), in which a
pending row excuses nothing, fail on the same items (shard: 28 passed; failed: slack, electrical;
top: 27 passed; failed: slack, clocks, electrical, levels).

Release 1.0 is commit 71a781f as `make signoff` builds it (run 17,
runs/17_release.rst). Every run since has its record under runs/, and
runs/table.rst lists them all.

No ECO or metal-change script stands outside the flow. The post-route
repair of each level is a stage of `make signoff` (flow/shard/eco.tcl,
flow/top/eco.tcl), run on its routed database.

## Targets and results

Timing is extracted, with 5% OCV, at the corner named. Every figure is
from run 25.

| Target | Limit | Measured (run 25) | Source |
|---|---|---|---|
| Core clock, shard, setup | 833 ps | WNS -127.3 ps SS (117 endpoints, TNS -6,623 ps), +40.6 ps TT, +126.0 ps FF | `signoff` slack |
| Core clock, top, setup | 833 ps | WNS -74.2 ps SS (138 endpoints, TNS -2,458 ps); outputs -16.1 ps SS (3); +97.6 ps TT, +159.3 ps FF | `signoff` slack |
| Hold, shard | 0 | met: +8.8 ps SS, +8.3 ps TT, +2.7 ps FF | `signoff` slack |
| Hold, top | 0 | func: +11.8 ps SS, +11.0 ps TT, -18.1 ps FF (6 scan inputs into the shards); shift: -49.5 ps SS, -28.9 ps TT, -24.7 ps FF (AXI inputs) | `signoff` slack |
| Flat timing, both levels | 0 | func setup -127.3 ps SS, +108.9 ps FF; hold +8.9 ps SS, -1.0 ps FF (1); shift hold -0.5 ps SS, -1.0 ps FF (1 each) | `make flat-timing` |
| Request to result, no contention | at most 18 cycles | 16 cycles | bench run latency |
| Lane throughput, uniform flows | at least 98% | 100% | bench run workload |
| Both lanes on one shard | at least 98% | 100% | bench run one_shard |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff` mutants |
| Mutants caught, shard | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff` mutants |
| Coverage, lines and branches | 90% | top 100% and 99.5%, shard 100% and 98.7% | `signoff` coverage |
| Shard utilization (plan's count) | 52% planned, 49% to 54% | 53.6% (4,767 of 8,890 um2) | `make check-targets` |
| Shard die area | 20,300 to 21,300 um2 | 20,504 um2, 111.19 x 184.41 um | `signoff` goals |
| Top die area | at most 110,000 um2 | 105,572 um2, 467.154 x 225.990 um | `signoff` goals |
| Channels between partitions | at most 12 um | 6.32 um | `make check-targets` |
| Skew, every flop and SRAM pin of both levels | 100 ps | 220.4 ps SS, 157.5 ps FF (top's own sinks 473.2 to 604.2 ps, shards' 626.5 to 693.5 ps, SS) | `make clock-report` |
| Insertion delay, late arrival at SS | 600 ps core, 714 ps divided | 745.8 ps core, 746.5 ps axi_clk (both miss) | `make clock-report` |
| Cross-boundary hold | 0 | met: +91.9 ps SS, +5.8 ps FF | `make clock-report` |
| Shard input hold budget | 90 ps after the shard's mean clock arrival | 67.0 ps short at FF (u_shard3 req_data[154]) | `make clock-hold-report` |
| Port-register skew | 41.65 ps | passes at both levels (top 27.2 ps SS) | `signoff` clocks |
| Clock-pin slew | 60 ps at TT | shard 51.2 ps (passes), top 89.1 ps (3 pins) | `signoff` clocks |
| Slew | 320 ps | shard 123 pins at SS (worst 655.2 ps), top 8 pins at SS (worst 366.4 ps) | `signoff` electrical |
| Hold buffers | under 10% of cell area | shard 4.04%, top 5.20% | `make check-targets` |
| SLVT share | at most 28% | shard 19.99%, top 6.62% of cells | `make check-targets` |
| Static IR drop | 1.0% shard, 2.0% top | shard VDD 0.45%, VSS 0.32%; top VDD 1.61%, VSS 1.87% | `signoff` ir |
| Idle power | at most 15% of full load | 16.35% (13.77 of 84.18 mW, standard cells at SS) | `make check-targets` |
| Scan shift through every chain | 4 a shard, 20 at the top | 4 of 4, 20 of 20 good | `make scan-sim-shard`, `scan-sim-top` |
| Routing, DRC, LVS | no marker, no class beyond a stock block's, no short | clean at both levels (top DRC on the deck's sampled windows) | `signoff` routing, drc, lvs |
| Gate-level bench, final netlists | every test from every start state | passes at both levels | `signoff` gatesim |
| Sign-off | SIGNOFF PASS at both levels | shard OPEN (27 pass; setup and slew open), top OPEN (26 pass; slack, clocks, electrical and levels open) | `signoff run` |

## Status

RTL freeze is declared at commit 948cfef. Each RTL change since has its
reason from a report, a review or a failing test in its commit and run
record: the shard's read lines kept as nets (ba9d24e, run 21), S5's valid
out of the write-data select and the drain choice (41450fc, 27d8bfc, run
22), the request crossbar's grant and head selects registered and copied
(3e4baa5, dcdd1c3, 3d48335, runs 23 and 24), the drain choice and each
bank's write-data select registered in copies (3d48335, 4ceff33, run 24),
and five mends against the interface datasheet, the plan or the AMBA AXI
reset rule, each with a bench case that fails without it (ed14504): the
shard's skid, `busy` and idle drain (77dfd6a), and at the top the AXI
slave at reset entry and the clock gates' test enables (41beb53, run 25).
Insertion delay is judged on the late arrival at SS with 5% OCV (85ad451).

Closed: the interface datasheet and implementation plan (doc/), the plan
review table, the Python reference model and its tests, the two Murphi
models (`make model`), the RTL of both levels, the self-checking
testbench, constraints for modes func and shift at both levels, and the
flow from synthesis to GDS at both levels (scan, clock tree, global and
detailed route, post-route repair, fill, extraction, views). `make
signoff` builds both levels from a clean checkout and runs every check in
one invocation. The hand-off views with their manifest (handoff/,
`make handoff`) and the clock, hold and power report
(doc/clock_hold_report.rst) are those of run 25. The CI
(`.ci/run`, twelve steps) passed on commit 1019321 in a clean clone with
an empty HOME.

Open, each with its figure in signoff/pending and its cause in run 25's
record:

- Shard setup, -127.3 ps. The routed shard met setup (+1.1 ps) and missed
  hold at FF (-38.6 ps); the post-route repair met hold, and its reroutes
  lost the setup on slew buffers whose nets routed at nearly three times
  their estimate where the east channel meets the SRAM rows. The same
  buffers leave the shard's 123 slew pins. Setup and slew at the shard
  have missed in three or more well-founded attempts (runs 15, 19 and 21
  to 25), and the levels item at the top stays open with them.
- Skew and insertion delay. The shard's tree now sets its flops 423 to
  488 ps behind its clock pin at SS (run 19: 277 to 376 ps), after the
  buffered tree wires of run 24 and the delay chains of its balance, so
  the shards' sinks end at 693.5 ps (745.8 ps late) while the top's own
  sinks lie 473.2 to 604.2 ps. The axi_clk flops sit at 746.5 ps late.
- Top setup, -74.2 ps, on paths that cross the strip (the worst from the
  result crossbar's queue count to the network lane's write data, through
  three large buffers on one wire, captured 89 ps ahead of its launch),
  and net_rsp_valid at -16.1 ps.
- Top hold: 6 scan inputs into the shards' scan inputs at FF (-18.1 ps),
  and in shift mode the AXI inputs (-49.5 ps at SS), whose flops sit at the
  late end of the tree while the shift constraints count inputs from the
  clock's mean arrival.
- Top slew on 8 pins and clock-pin slew on 3 pins of one leaf that a wire
  buffer drives over 119 um.
- The shard's input hold budget (90 ps after its mean clock arrival) is
  short by 67.0 ps at FF in the clock, hold and power report, since the
  top repairs hold against the shard's views. Flat timing meets hold
  across the boundary (+5.8 ps at FF).
- Idle power, 16.35% against 15%. The top is at 29.97% of its own full
  load and the shards at 9.19%; the split of the top's share was not
  measured in this run.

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
