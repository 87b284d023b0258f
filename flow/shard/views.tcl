# ==========================================================================
# views.tcl  Shard abstract and timing model of one corner
# ==========================================================================

source [file dirname [info script]]/../common.tcl

set build  $::env(SHARD_BUILD)
set corner $::env(CORNER)
set stage  $::env(VIEW_STAGE)
read_db $build/$stage.odb
read_kit $corner {} [list $sram_lib]

# The constraints leave the clock pin without a driver in this session.
set shard_views 1
if {$stage eq "final"} { set ::clock_tree_built 1 }
read_sdc constraints/ctu_shard_func.sdc

# Routed views take the extracted wires, placed ones the kit's estimates.
set_kit_rc
if {$stage eq "final"} {
    read_spef $build/final.spef
} else {
    estimate_parasitics -placement
}

file mkdir $build/views

write_timing_model -library_name ctu_shard_$corner -cell_name ctu_shard $build/views/ctu_shard_$corner.lib
# The abstract covers each occupied layer with one obstruction from the
# lowest shape, and the shard's routing blockage reaches the die edge, so
# the obstructions also covered the pins on the south edge and the top's
# router found no access to them (DRT-0073). The pins run 0.8 um up on M3
# and M5, and the shard keeps its wires on the other layers above 0.44 um.
# The obstructions therefore start above the pins on M3 and M5 and at
# 0.36 um on the other layers, which leaves the top's vias onto the pins
# 80 nm clear of the shard's own wires.
if {$corner eq "SS"} {
    set lef $build/views/ctu_shard.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set text [read $file]
    close $file
    set in_obs 0
    set layer  {}
    set lines  {}
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs} { regexp {^\s*LAYER\s+(\S+)} $line -> layer }
        set strip_top [expr {$layer in {M3 M5} ? 0.84 : 0.36}]
        if {$in_obs && [regexp {^(\s*RECT\s+\S+\s+)(\S+)(\s+\S+\s+)(\S+)(\s*;.*)$} $line -> head y1 middle y2 tail]} {
            if {$y1 < $strip_top && $y2 > $strip_top} { set line "$head$strip_top$middle$y2$tail" }
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        lappend lines $line
    }
    set file [open $lef w]
    puts -nonewline $file [join $lines \n]
    close $file
}

# Clock latency inside the shard, from an ideal clock pin
# The top balances its own flops to the latency at each shard pin plus
# this mean. It is taken here and not in the tree stage, because that stage
# drives clk from a BUFx2 and estimates the wires, which read about 50 ps
# later than the shard is clocked inside the top. It is taken after the
# timing model, because the search for it moved the model's clock-to-output
# arcs by up to 28 ps when taken before.
source [file dirname [info script]]/../clock_arrival.tcl
set times {}
dict for {pin scenes} [dict get [::clock_arrival::latencies] core_clk] {
    lappend times [expr {[lindex [dict values $scenes] 0] * 1e12}]
}
set low  [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set file [open $build/views/ctu_shard_clock_$corner.rpt w]
puts $file [format "insertion %-2s %-5s  pins %5d  min %6.1f  max %6.1f  mean %6.1f  spread %5.1f ps" \
    $corner all [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
close $file
