# ==========================================================================
# power_report.tcl  Standard-cell power of one gate-level activity run
# ==========================================================================

source [file dirname [info script]]/../flow/common.tcl

foreach name {POWER_CORNER POWER_TOP_NETLIST POWER_SHARD_NETLIST POWER_TOP_SPEF
              POWER_SHARD_SPEF POWER_VCD POWER_RUN POWER_PERIOD_PS POWER_JSON} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {POWER_TOP_NETLIST POWER_SHARD_NETLIST POWER_TOP_SPEF POWER_SHARD_SPEF POWER_VCD} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}
set corner $::env(POWER_CORNER)
set shards {u_shard0 u_shard1 u_shard2 u_shard3}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# The SRAM views are typical only. Their power is reported apart and left
# out of the standard-cell figures.
suppress_msg 1212
foreach lib [kit_liberty $corner] { read_liberty $lib }
read_liberty $sram_lib
read_liberty $kit_libs/fakeregfile_128x64.lib

# The shard netlist defines the module that the top instantiates four times,
# so the shards are powered as netlists, not as their abstract.
read_verilog $::env(POWER_SHARD_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design ctu_top

foreach shard $shards {
    set instance [get_cells -quiet $shard]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "ctu_shard"} {
        error "$shard is not an instance of the ctu_shard netlist"
    }
}

read_sdc constraints/ctu_top_func.sdc
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(POWER_PERIOD_PS)) > 0.5} {
    error "core_clk period is $period ps in the SDC, not $::env(POWER_PERIOD_PS) ps"
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

read_spef $::env(POWER_TOP_SPEF)
foreach shard $shards {
    read_spef -path $shard $::env(POWER_SHARD_SPEF)
}

# A driver counts as unannotated only where its net has a load, since the
# extractor writes no net that has a driver alone (unread inputs, and
# outputs of cells that drive nothing).
set parasitics [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $parasitics match all_unannotated]} {
    error "no parasitic annotation count"
}
set unannotated_drivers 0
foreach line [split $parasitics \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
    }
    if {$loads} {
        incr unannotated_drivers
        puts "unannotated driver with loads: $name"
    }
}
puts "unannotated drivers: $all_unannotated, with loads: $unannotated_drivers"

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

read_vcd -scope power_tb/bench/dut $::env(POWER_VCD)
set activity [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
puts -nonewline $activity

# Pins whose activity came from the dump, against every pin that needs one
set annotated 0
set unannotated 0
foreach line [split $activity \n] {
    if {[regexp {^\s*vcd\s+(\d+)} $line match count]} { incr annotated $count }
    if {[regexp {^\s*unannotated\s+(\d+)} $line match count]} { incr unannotated $count }
}
if {$annotated == 0} { error "no pin activity was taken from $::env(POWER_VCD)" }

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

set scene [sta::cmd_scene]
report_power -scene $scene

# design_power gives internal, switching, leakage and total for the whole
# design, then for the sequential, combinational, clock, macro and pad groups.
set groups {total sequential combinational clock macro pad}
set values [sta::design_power $scene]
if {[llength $values] != 24} { error "design_power gave [llength $values] values, expected 24" }
foreach group $groups {
    dict set design $group [lindex $values [expr {4 * [lsearch $groups $group] + 3}]]
}
set standard [expr {[dict get $design total] - [dict get $design macro] - [dict get $design pad]}]

# Each shard counts its own cells, less its SRAMs.
set shard_standard 0.0
foreach shard $shards {
    set power [lindex [sta::instance_power [get_cells $shard] $scene] 3]
    set macros [get_cells -quiet $shard/* -filter "ref_name =~ fakeram*"]
    if {[llength $macros] == 0} { error "no SRAM found in $shard" }
    foreach macro $macros {
        set power [expr {$power - [lindex [sta::instance_power $macro $scene] 3]}]
    }
    dict set per_shard $shard $power
    set shard_standard [expr {$shard_standard + $power}]
}
set top_standard [expr {$standard - $shard_standard}]

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

set json [open $::env(POWER_JSON) w]
puts $json "\{"
puts $json "  \"run\": \"$::env(POWER_RUN)\","
puts $json "  \"corner\": \"$corner\","
puts $json "  \"period_ps\": $period,"
puts $json "  \"vcd\": \"$::env(POWER_VCD)\","
puts $json "  \"annotated_pins\": $annotated,"
puts $json "  \"unannotated_pins\": $unannotated,"
puts $json "  \"unannotated_drivers\": $unannotated_drivers,"
foreach group $groups {
    puts $json [format "  \"%s_w\": %.6e," $group [dict get $design $group]]
}
foreach shard $shards {
    puts $json [format "  \"%s_standard_w\": %.6e," $shard [dict get $per_shard $shard]]
}
puts $json [format "  \"shard_standard_w\": %.6e," $shard_standard]
puts $json [format "  \"top_standard_w\": %.6e," $top_standard]
puts $json [format "  \"standard_w\": %.6e" $standard]
puts $json "\}"
close $json
puts [format "%s: standard cells %.3f mW (top %.3f, shards %.3f), macros %.3f mW, %d pins from the dump" \
    $::env(POWER_RUN) [expr {$standard * 1e3}] [expr {$top_standard * 1e3}] \
    [expr {$shard_standard * 1e3}] [expr {[dict get $design macro] * 1e3}] $annotated]
