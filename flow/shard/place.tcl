# ==========================================================================
# place.tcl  Shard placement, scan chains and placed timing
# ==========================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../checks.tcl

set build $::env(SHARD_BUILD)
read_db $build/scan.odb
read_kit SS {} [list $sram_lib]
read_sdc_strict constraints/ctu_shard_func.sdc
set_dont_use $kit_dont_use

set_kit_rc
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# First placement
# --------------------------------------------------------------------------

# The rows hold the cells at about half of their area. At a target of 0.66
# the update logic packed to 70% of the area where the two SRAM rows meet
# in the west channel, against 42% in run 13, and detailed routing stalled
# there at 15,000 violations. A target close to the utilization spreads it.
set density 0.55
global_placement -skip_io -density $density

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Four chains, one for each quarter of the shard's width. A chain climbs
# its quarter's west half and comes down its east half in a serpentine of
# 1.62 um bands, so both its ends are on the south edge with its ports.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops [list $inst {*}[$inst getLocation]]
}
set flops [lsort -integer -index 1 $flops]
set chain_length [expr {([llength $flops] + 3) / 4}]
set band [ord::microns_to_dbu 1.62]

set chains [open $build/scan_chains.txt w]
puts $chains [format "%-6s %8s %10s  %s" chain flops inverting "first and last flop"]
for {set chain 0} {$chain < 4} {incr chain} {
    set group [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set half  [expr {[llength $group] / 2}]
    set order {}
    foreach side {up down} part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set direction [expr {$side eq "up" ? "-increasing" : "-decreasing"}]
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $direction $keyed]
        lappend order {*}[lmap item $keyed {lindex $item 0}]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie  [$port getNet]
    $port disconnect
    $port connect $net
    # The RTL's constant output may share its net with other constant
    # loads. Such a net is renamed, because under the port's name a written
    # netlist would join it to the port again.
    if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
        foreach term [$tie getITerms] { odb::dbInst_destroy [$term getInst] }
        odb::dbNet_destroy $tie
    } elseif {$tie ne "NULL"} {
        $tie rename scan_tie_$chain
    }
    puts $chains [format "%-6d %8d %10s  %s %s" $chain [llength $order] \
        [expr {[llength $order] % 2 ? "yes" : "no"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chains

# --------------------------------------------------------------------------
# Pins and final placement
# --------------------------------------------------------------------------

# Pins now follow the logic that they feed, the clock staying in the middle,
# with the floorplan's length of 0.8 um.
set_pin_length -ver_length 0.800
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2 \
    -exclude left:* -exclude right:* -exclude top:*

global_placement -timing_driven -routability_driven -density $density

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------

# Port buffers and repair skip nets under case analysis, and scan_en and
# test_mode reach every flop and clock gate, so both are freed meanwhile.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Without sizing, the placed timing mostly measures unsized buffer trees.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 0

# Sizing can leave a few buffer inputs over the slew limit.
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Placed timing at SS
# --------------------------------------------------------------------------

estimate_parasitics -placement
set timing $build/place_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# SLVT share of the standard cells, against the 28% limit
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(\w+)$} $master -> flavor] || [string match TAPCELL* $master]} continue
    incr cells
    if {$flavor eq "SL"} { incr slvt }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# --------------------------------------------------------------------------
# Stage checks
# --------------------------------------------------------------------------

check_constrained
check_macros
global_connect
check_supplies

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------

write_db $build/place.odb
write_verilog $build/place.v
