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
# The abstract covers each occupied layer with one obstruction from the die
# edge, which also covers the pins on the south edge, so the top's router
# found no access to them (DRT-0073). The pins are 0.4 um long and the core
# starts at 0.54 um, with nothing else between, so the obstructions start
# at 0.44 um.
if {$corner eq "SS"} {
    set lef $build/views/ctu_shard.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set obstruction_y 0.44
    set file [open $lef]
    set text [read $file]
    close $file
    set in_obs 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^(\s*RECT\s+\S+\s+)0(\s+.*)$} $line -> head tail]} {
            set line "$head$obstruction_y$tail"
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        lappend lines $line
    }
    set file [open $lef w]
    puts -nonewline $file [join $lines \n]
    close $file
}
