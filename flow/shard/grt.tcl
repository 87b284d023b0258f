# ==========================================================================
# grt.tcl  Shard global route and routed-estimate timing
# ==========================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../checks.tcl

set build $::env(SHARD_BUILD)
set start [clock seconds]
read_db $build/cts.odb

# --------------------------------------------------------------------------
# Corners and constraints
# --------------------------------------------------------------------------

suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [kit_liberty $corner] [list $sram_lib]] {
        read_liberty -corner $corner $lib
    }
}

set ::clock_tree_built 1
read_sdc_strict constraints/ctu_shard_func.sdc
set_dont_use $kit_dont_use
set_kit_rc

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Signals route on M2 to M6. Most of the demand is vertical, from the
# SRAM pins down the channels to the band, and over the SRAMs only M5 is
# open to it. The router keeps back a tenth of M2, M4 and M6 for pin
# access and a twentieth of M3 and M5.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.05

# The strip between the south edge and 0.44 um holds the pins, and the top
# routes there to reach them, under the abstract's obstructions. The shard's
# own wires are kept out of it by a blockage on M1, M2, M4 and M6. All pins
# are on M3 or M5, which run north-south and stay open, so a wire on them
# in the strip can only run from a pin up into the core. Lanes cut in a
# blockage over the pins too gave the router spacing and end-of-line
# misses at their corners that it did not resolve.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set strip_top [ord::microns_to_dbu 0.44]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] > [$die yMin] || [[$box getTechLayer] getName] ni {M3 M5}} {
                error "pin [$bterm getName] is not on the south edge on M3 or M5"
            }
        }
    }
}
foreach layer {M1 M2 M4 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] $strip_top
}

# The router drops a clock net's double spacing where it meets congestion
# and then starts all its rounds again, once for each such net, so the
# rules are taken off beforehand.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# The overflow sits where the two SRAM rows meet in the west column. On
# the cts database of run 14, three rounds left 139 gcells over with SS at
# -52.7 ps, and ten left 28 at -138.8 ps. A tenth kept back on M3 and M5
# left 1,009. Fifty rounds with nothing kept back on M3 and M5 cleared the
# overflow, but the detailed router then started from 40,225 violations,
# mostly on M3, and still had 16,803 after three rounds of 16 minutes.
global_route -congestion_report_file $build/grt_congestion.rpt -congestion_iterations 3 -allow_congestion -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------------------------
# Setup repair on routed estimates
# --------------------------------------------------------------------------

# The tree stage repairs setup on placement estimates, and run 23's global
# route still left -35.2 ps at SS (TNS -664.8 ps) on the write-data and
# S3 forwarding paths. The resizer here sees each net's global route and
# routes every net that it changes again, so the detailed router starts
# from a design that meets setup on these wires. Hold is left to the
# post-route repair: the hold misses end at the S3 forwarding line, whose
# setup has little slack, so delay cells there only pass the miss on to
# setup until the routed wires are known.
proc slack_line {label} {
    set line [format "%-22s" $label]
    foreach {corner side} {SS max FF min SS min} {
        set scene [sta::find_scene $corner]
        append line [format "  %s %s %7.1f / %9.1f ps" $corner $side \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    puts $line
}

# Each pass legalises the cells that it changed and routes their nets
# again, and the new routes can take back part of the gain, so the passes
# go on until setup holds on the new routes, three at most.
estimate_parasitics -global_routing
slack_line "before repair"
for {set pass 1} {$pass <= 3} {incr pass} {
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
    slack_line "pass $pass, repaired"
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_report_file $build/grt_congestion_$pass.rpt
    estimate_parasitics -global_routing
    slack_line "pass $pass, rerouted"
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] >= 0.0} break
}
puts "setup repair: [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------------------------
# Timing on routed estimates
# --------------------------------------------------------------------------

set report $build/grt_timing.rpt
set file [open $report w]
foreach {corner side} {SS max FF min SS min FF max} {
    set scene [sta::find_scene $corner]
    puts $file [format "%s %s  worst slack %7.1f  tns %9.1f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $file
foreach {corner side} {SS max FF min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec grep -E {^(SS|FF) } $report]

# --------------------------------------------------------------------------
# Stage checks and checkpoint
# --------------------------------------------------------------------------

check_constrained
write_db $build/grt.odb
puts "grt stage: [expr {[clock seconds] - $start}] s"
