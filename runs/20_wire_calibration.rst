.. ==========================================================================
.. 20_wire_calibration.rst  Full build with wire estimates fitted to extraction
.. ==========================================================================

=============================================================
Run 20: wire estimates fitted to the extraction, top trial
=============================================================

1. Result
=========

Run 20 was ``make signoff`` (``RUN=20``) at commit 5ddd868, with the
kit's wire resistance and capacitance scaled to match the extraction, the
top's post-route repair estimating the nets that it makes, and the shard's
tall clock leaves split. It was stopped in the shard's detailed route,
which had left 3 or 4 violations from about its 25th iteration and spent
more than 55 minutes in its 53rd (section 3.1). Beside it, the top was
built alone on the shard views of run 19 (which are run 17's, and those
in the committed hand-off), as a trial of the top's changes. Its routed
and extracted setup came out at -52.8 ps (TNS -1,594 ps) against -107.8 ps
(TNS -26,551 ps) in run 19, within 8.5 ps of its own global-route
estimate, and after its post-route repair the flow's own timing of the
extracted top read -34.3 ps (TNS -203.8 ps) and -0.4 ps of hold at FF,
against -114.5 ps and -9.3 ps for run 19 in the same report. Neither level was taken to the sign-off
command in this run, so no verdict is given, and the figures of record
stay run 19's.

2. Diagnosis before the run
===========================

2.1 Estimates against the extracted wires
-----------------------------------------

Every stage before detailed routing times the design on estimated wires,
and run 19 lost most of its setup between global route and extraction: the
shard went from -28.8 ps at global route to -80.4 ps on its extracted
route, and the top from -28.9 ps to -107.8 ps, with the same placement and
tree. On run 19's routed databases the global-route estimate of each level
was set beside its extracted SPEF, net by net and endpoint by endpoint.
Wire capacitance of nets over 5 fF read 11 to 20% higher in the SPEF, and
the worst path of the top showed 30 to 40% more wire delay on its long
nets. Over the worst 1,500 endpoints of each estimate and of the SPEF
(1,561 in the shard, 1,956 in the top), the estimate minus the extracted
slack came out as follows, with the kit's layer values scaled as given.

.. table:: Global-route estimate against extracted slack, run 19's routed databases

   ==========  ==========  ===================  ===================
   R scale     C scale     Shard mean (sd), ps  Top mean (sd), ps
   ==========  ==========  ===================  ===================
   1.00        1.00        +28.4 (16.8)         +33.3 (32.2)
   1.00        1.15        +1.8 (15.1)          +2.6 (23.1)
   1.30        1.15        -15.4 (14.7)         -11.8 (19.9)
   1.60        1.15        -34.9 (19.6)         -26.9 (20.8)
   1.30        1.30        -43.6 (16.7)         -43.9 (18.6)
   ==========  ==========  ===================  ===================

The flow now scales the kit's layer and wire values by 1.10 in resistance
and 1.15 in capacitance, which lies between the second and third rows, a
few picoseconds on the pessimistic side at both levels. Placement, the
tree, the repairs before routing and the post-route repair's estimates of
changed nets all use it. The extraction and sign-off are unchanged.

2.2 The top's post-route repair timed new nets without wire
-----------------------------------------------------------

The top's post-route repair read the extracted SPEF and nothing else, so
every net that repair made or changed had no parasitics, and the resizer
fell back on the wire-load model (``EST-0027 no estimated parasitics.
Using wire load models``), which holds no wire. Its estimate after setup
repair was 0.0 ps, and the routed result -114.5 ps: the worst path of run
19 runs through ``wire17201``, a BUFx2 that repair put down to drive the
enable of payload gate ``_50733_`` and two clones, 165 um away, with
487 ps of slew. The shard's repair already makes placement estimates
under the extracted wires. The top now does the same, after its port
buffers (made before the estimates, the order gave ``EST-0104 inconsistent
parasitics state``), and estimates the nets of each delay cell that it
puts in front of a shard input at once. On run 19's routed top, the stage
up to its delay cells then gave:

.. code-block:: text

   routed:          SS max  -107.8 ps  FF min  -11.8 ps  slew violations 74
   setup repaired:  SS max   -31.3 ps  FF min  -20.6 ps  slew violations 0
   hold repaired:   SS max   -31.3 ps  FF min  -11.8 ps  slew violations 0
   shard inputs padded, round 1, 782 cells:  SS max  -31.3 ps  FF min  8.0 ps
   shard inputs padded, round 2, 361 cells:  SS max  -31.3 ps  FF min  8.0 ps
   shard inputs padded, round 3,  49 cells:  SS max  -31.3 ps  FF min  8.0 ps

against 0.0 ps after setup repair and 1,661 delay cells in run 19, whose
later rounds were judged on nets without wire. The estimate after repair
is now close to what the reroute will show, not the 0.0 ps of run 19.
Endpoints of the top's own that stay short of hold after repair (run 19:
``u_host_lane.hold_data[78]`` at -7.0 ps, RSZ-0064) now get one delay cell
too where their setup has 40 ps of room.

2.3 Tall shard leaves
---------------------

The shard's tree stage now splits each leaf taller than 40 um into bands
of equal flop count, each on its own buffer at its centre, before the trim
(runs/19_clone_and_pad.rst, section 4.3). On run 19's placement it split
4 leaves; in this run's placement, 6.

2.4 The gate-level bench from start state 3
-------------------------------------------

The bench samples the ports on falling edges, and the first rising edge
ends a cycle that has none, so at edge 1 the bench counted an ``axi_clk``
edge from its own uninitialised ``axi_phase`` sample. Where that value was
1 and the divider started at 0, the AXI reset count ran one edge ahead and
the check of the ready outputs fired after one real ``axi_clk`` edge. A
trace of run 19's netlist from start state 3 shows the readies falling at
the second real edge, as doc/interface.rst (section 2.2) requires. The
same fault fails 7 of 300 start states on that netlist and 11 of 300 on
RTL, so it was the bench's and not the netlist's. The bench now samples
cycle 0 once at 0.1 ns, and 300 of 300 start states passed on RTL and on
run 19's netlist. No check was taken out.

3. The run
==========

3.1 Shard
---------

The shard was built from synthesis, since the wire values feed every
stage. Its tree stage split 6 leaves taller than 40 um. Its global route
gave the figures below, now on the scaled wires, and its detailed route
was stopped in its 53rd pass after 2 h 50 min, with 3 violations left from
about the 25th pass and passes 47 to 53 taking 20 to more than 55 minutes
each. The same global route was then routed again in a session of its own
with the passes capped at 30, which ended in 3,363 s (8 threads, beside
the top trial) with 4 violations, all where the SRAM rows meet:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_sram_bank0_lo.u_macro net:u_sram_bank2_lo.read_data[62]
     bbox = (17.2600, 98.3520) - (17.2750, 98.3700) on Layer M2
   violation type: Metal Spacing
     srcs: net:net6165 net:VDD
     bbox = (25.3770, 104.4730) - (25.3800, 104.5070) on Layer M3
   (and two more on M3 between net5687 and VSS at x = 25.19 um)

The route stage now stops after 30 passes (commit f476e6b). That routed
shard was extracted and timed, without the post-route repair, which was
not run:

.. table:: Shard stages, run 19 against run 20 (SS setup, FF hold, ps)

   ======================================  ======================  ======================
   Stage                                   Run 19                  Run 20
   ======================================  ======================  ======================
   tree, placement estimate, after repair  -1.6 / -15.7            +0.4 / -10.5
   global route, estimate                  -28.8 / not read        -75.0 / -47.3
   global-route overflow                   60                      74
   detailed route, extracted               -80.4 / not read        -87.5 / -42.0
   detailed route, extracted, TNS          not read                -8,031.6
   ======================================  ======================  ======================

The shard repairs setup after the tree on placement estimates and then
after routing, and not at global route, so the scaled wires show at global
route as a truer estimate (-75.0 ps, 12.5 ps from the extracted -87.5 ps,
where run 19's estimate was 51.6 ps short) rather than as a better routed
result. The worst routed path, ``u_pipe.s3_buffer_line[64]`` to
``u_pipe.s4_operand_hit``, launches at 426.2 ps and captures at 341.7 ps:
85 ps of it is the spread of the shard's own tree between two of its
leaves, the same cause that limits skew across both levels.

3.2 Top, built alone on run 19's shard views
--------------------------------------------

The top was built to its filled database in a folder of its own,
``make TOP_BUILD=... TOP_SHARD_VIEWS=...`` with run 19's shard views and
the router on 8 threads instead of 12, while the shard ran.

.. table:: Top stages, run 19 against the run-20 trial (SS setup, FF hold, ps)

   ===============================================  =========================  =========================
   Stage                                            Run 19                     Run 20 trial
   ===============================================  =========================  =========================
   tree, placement estimate, after repair           -3.2 / +2.4                -22.6 / +1.8
   global route, estimate                           -28.8 / -10.4              -44.3 / -8.4
   global-route overflow                            0                          17
   detailed route                                   4,236 s (12 threads)       4,360 s (8 threads)
   detailed route, extracted                        -107.8 / -11.8             -52.8 / -9.6
   detailed route, extracted, TNS                   -26,550.6                  -1,594.0
   post-route repair estimate, setup repaired       0.0 / -11.8                +0.2 / -9.6
   post-route repair estimate, hold repaired        0.0 / -11.8                +0.2 / +8.0
   delay cells at shard inputs                      1,661 (3 rounds)           283 (2 rounds)
   post-route repair estimate, after the cells      0.0 / -12.7                -12.9 / +8.0
   ===============================================  =========================  =========================

The post-route repair's full reroute ended with no violation (the stage
took 5,588 s), and the filled database, extracted again and timed by the
final stage's own STA against run 19's shard views, gave:

.. code-block:: text

   SS max  worst slack   -34.3  tns    -203.8
   FF min  worst slack    -0.4  tns      -0.4
   SS min  worst slack     7.3  tns       0.0
   FF max  worst slack   172.5  tns       0.0

against -114.5 ps (TNS -3,038.8 ps) and -9.3 ps in the same report of
run 19. The worst paths run from ``u_request_xbar.queue_count[3][1]`` into
the ``shard_req_data`` launch registers of shard 3 (-34.3 to -7.3 ps),
then ``net_rsp_ready`` into ``net_result_reg`` (-8.2 ps); the one hold miss
is ``u_result_xbar.station_reserved[1][3]`` to ``station_data[0][609]``
(-0.4 ps at FF). The 283 delay cells at the shard inputs compare with
1,661 in run 19. These are the flow's figures, not the sign-off
command's, and skew, slew and power were not read.

4. Not run or open
==================

- The run did not reach the sign-off command at either level, so no
  verdict, skew, insertion, flat timing, power or IR figure comes from
  it. The figures of record in the README stay run 19's.
- The shard's post-route repair, views and sign-off were not run on the
  scaled wires, and the split leaves' clock-pin slew was not measured.
- The top trial's global route ended with 17 gcells of overflow, against
  the aim of none, and was routed all the same. One shard input's delay
  cell cost 12.9 ps of setup on the estimate; its path was not read.
- Idle power was not worked on. In run 19's top, 1,027 clock cells stand
  ahead of every gate (810 of them the balance and trim chains'
  ``clkbuf_delay`` cells, 728 of those BUFx2) and clock 1,020 ungated
  registers, which is most of the top's 8.18 mW of idle power.
- The 4 violations where the shard's SRAM rows meet are not yet fixed at
  their cause.
