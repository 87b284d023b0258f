# ==========================================================================
# clock_hold_power.tcl  Power of one activity run by level and gated group
# ==========================================================================

# power_report.tcl loads both netlists, parasitics and the run's activity,
# checks them and writes the run's totals. The same session then splits
# the standard cells by level and by the clock gate above them.
source scripts/power_report.tcl
source scripts/clock_tree_walk.tcl

set records [open $::env(POWER_RECORDS) w]

proc record {kind args} {
    puts $::records [join [concat $kind $args] \t]
}

record run $::env(POWER_RUN) $corner
record input vcd $::env(POWER_VCD)

# --------------------------------------------------------------------------
# Clock network and sinks
# --------------------------------------------------------------------------

# A clock cell belongs to the innermost gate above it, a gate to itself,
# and a register to the innermost gate above its clock pin.
set walk [clock_tree_walk]
set gates [dict get $walk gates]

proc innermost {above} {
    return [expr {[llength $above] ? [lindex $above end] : "-"}]
}

set branch_of {}
set role_of {}
dict for {name entry} [dict get $walk network] {
    lassign $entry cell above
    dict set branch_of $name [expr {[dict exists $gates $name] ? $name : [innermost $above]}]
    dict set role_of $name clock
}
dict for {pin entry} [dict get $walk sinks] {
    lassign $entry instance cell edge above
    if {[string match fake* $cell]} continue
    dict set branch_of $instance [innermost $above]
    dict set role_of $instance register
}

# Every gate's chain of outer gates, so that branches can be rolled up
set chain_of {- -}
foreach gate [dict keys $gates] {
    set above [lindex [dict get $walk network $gate] 1]
    dict set chain_of $gate [expr {[llength $above] ? [join $above ,] : "-"}]
}

# --------------------------------------------------------------------------
# Power of every standard cell
# --------------------------------------------------------------------------

proc add {table_name key value} {
    upvar 1 $table_name table
    dict set table $key [expr {[dict exists $table $key] ? [dict get $table $key] + $value : $value}]
}

set scene [sta::cmd_scene]
set levels {}
set branches {}
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] || [$instance liberty_cell] eq "NULL"} continue
    if {[string match fake* [[$instance liberty_cell] name]]} continue
    set name [get_full_name $instance]
    set level [clock_level $name]
    set power [lindex [sta::instance_power $instance $scene] 3]
    set role [expr {[dict exists $role_of $name] ? [dict get $role_of $name] : "logic"}]
    add levels $level,$role,count 1
    add levels $level,$role,watts $power
    if {$role eq "logic"} continue
    set branch [dict get $branch_of $name]
    add branches $branch,$role,count 1
    add branches $branch,$role,watts $power
}

proc figure {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

foreach level [concat top $shards] {
    set fields {}
    foreach role {clock register logic} {
        lappend fields [figure $levels $level,$role,count] [format %.6e [figure $levels $level,$role,watts]]
    }
    record level $level {*}$fields
}

foreach branch [lsort -dictionary [dict keys $chain_of]] {
    set fields {}
    foreach role {clock register} {
        lappend fields [figure $branches $branch,$role,count] [format %.6e [figure $branches $branch,$role,watts]]
    }
    set level [expr {$branch eq "-" ? "top" : [clock_level $branch]}]
    record branch $branch $level [dict get $chain_of $branch] {*}$fields
}

# OpenSTA's own groups, against which the split above is checked
foreach group $groups {
    record group $group [format %.6e [dict get $design $group]]
}
record group standard [format %.6e $standard]
record end
close $records
