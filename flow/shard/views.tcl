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
# found no access to them (DRT-0073). With the obstructions moved up to
# 0.44 um instead, the top's router ran wires along the strip under them
# and shorted them to the shard's own wires there (22 shorts in the top's
# GDS). So the strip from the die edge to 0.44 um is obstructed on every
# layer too, except for a lane over each pin on its own layer: the pin's
# width and one spacing (pitch less width) each side. All pins are on the
# south edge on M3 or M5, which run north-south, so the top reaches each
# pin by a straight wire from below.
proc strip_obstructions {text strip_top} {
    # Pins of each layer as x ranges, from the abstract's PIN sections
    set lanes [dict create]
    set lane_space [dict create M3 0.018 M5 0.024]
    set pin ""
    set power 0
    set layer ""
    foreach line [split $text \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set power 0
            set layer ""
            continue
        }
        if {$pin eq ""} { continue }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
            continue
        }
        if {[regexp {USE\s+(POWER|GROUND)} $line]} { set power 1 }
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {!$power && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            if {$y1 > 0.001} { error "pin $pin off the south edge at $x1 $y1" }
            if {![dict exists $lane_space $layer]} { error "pin $pin on $layer, which has no lane rule" }
            set space [dict get $lane_space $layer]
            dict lappend lanes $layer [list [expr {$x1 - $space}] [expr {$x2 + $space}]]
        }
    }
    return $lanes
}

if {$corner eq "SS"} {
    set lef $build/views/ctu_shard.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set strip_top 0.44
    set file [open $lef]
    set text [read $file]
    close $file
    set lanes [strip_obstructions $text $strip_top]
    set in_obs 0
    set lines {}
    set strip_rects 0
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set obs_layer $layer }
        if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+0\s+(\S+)(\s+.*)$} $line -> head x1 x2 tail]} {
            # The obstruction above the strip
            lappend lines "$head$x1 $strip_top $x2$tail"
            # The strip, less the pin lanes of this layer
            set free {}
            if {[dict exists $lanes $obs_layer]} {
                set free [lsort -real -index 0 [dict get $lanes $obs_layer]]
            }
            set x $x1
            foreach lane $free {
                lassign $lane lx1 lx2
                if {$lx1 > $x} {
                    lappend lines [format "%s%.3f 0 %.3f %s ;" $head $x $lx1 $strip_top]
                    incr strip_rects
                }
                if {$lx2 > $x} { set x $lx2 }
            }
            if {$x < $x2} {
                lappend lines [format "%s%.3f 0 %.3f %s ;" $head $x $x2 $strip_top]
                incr strip_rects
            }
            continue
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        lappend lines $line
    }
    if {$strip_rects == 0} { error "no strip obstruction written into $lef" }
    puts "abstract: $strip_rects strip obstructions, lanes on [dict keys $lanes]"
    set file [open $lef w]
    puts -nonewline $file [join $lines \n]
    close $file
}
