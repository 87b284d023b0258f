# ==========================================================================
# handoff_top_abstract.tcl  Top abstract with its pins left open
# ==========================================================================

read_db $::env(HANDOFF_TOP_DB)
set out $::env(HANDOFF_TOP_OUT)
file mkdir $out

# The abstract covers each occupied layer with one obstruction, which also
# covers the signal pins at the die edge. A window is cut around every pin
# on its own layer, one spacing wider than the pin on each side and deep,
# so that the chip reaches each pin from outside the block only.
set lef $out/ctu_top.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set windows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set gap   [$layer getSpacing]
            dict lappend windows [$layer getName] [list \
                [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
        }
    }
}

# Rectangles left of a rectangle list once a window is taken out
proc cut_window {rects window} {
    lassign $window wx0 wy0 wx1 wy1
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
            lappend kept $rect
            continue
        }
        set inner_x0 [expr {max($x0, $wx0)}]
        set inner_x1 [expr {min($x1, $wx1)}]
        foreach piece [list \
            [list $x0 $y0 $inner_x0 $y1] \
            [list $inner_x1 $y0 $x1 $y1] \
            [list $inner_x0 $y0 $inner_x1 [expr {max($y0, $wy0)}]] \
            [list $inner_x0 [expr {min($y1, $wy1)}] $inner_x1 $y1]] {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} { lappend kept $piece }
        }
    }
    return $kept
}

set file [open $lef]
set text [read $file]
close $file

set lines {}
set in_obs 0
set layer ""
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        lappend lines $line
        continue
    }
    if {$in_obs && [dict exists $windows $layer] &&
        [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set rects [list [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]]
        foreach window [dict get $windows $layer] { set rects [cut_window $rects $window] }
        foreach rect $rects {
            lappend lines "$head[join [lmap value $rect { format %.3f [expr {double($value) / $scale}] }] { }]$tail"
        }
        continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    lappend lines $line
}

set file [open $lef w]
puts -nonewline $file [join $lines \n]
close $file
