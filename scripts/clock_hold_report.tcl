# ==========================================================================
# clock_hold_report.tcl  Flat clock and hold records of one session
# ==========================================================================

# flat_timing.tcl loads and checks the session and stops with status 2 on
# a fault of its inputs. Every figure here is judged by clock_hold_report.py.
set flat_session_only 1
source scripts/flat_timing.tcl
source scripts/clock_tree_walk.tcl

sta::worst_slack_cmd max
set records [open $out_dir/records.tsv w]

proc record {kind args} {
    puts $::records [join [concat $kind $args] \t]
}

proc ps {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}

record session $mode $corner
record input top_netlist $top_netlist
record input shard_netlist $shard_netlist
record input top_spef $top_spef
record input shard_spef $shard_spef
record input sdc $sdc

# --------------------------------------------------------------------------
# Clock sinks
# --------------------------------------------------------------------------

set walk [clock_tree_walk]
set sinks [dict get $walk sinks]
set gates [dict get $walk gates]

# A sink reached by a generated clock (axi_clk behind the divider gate) is
# counted in that clock, since its master reaches it only through the gate.
proc sink_clock {arrivals} {
    set chosen ""
    dict for {clock times} $arrivals {
        if {$chosen eq "" || [[get_clocks $clock] is_generated]} { set chosen $clock }
    }
    return $chosen
}

set sink_times {}
dict for {pin entry} $sinks {
    lassign $entry instance cell edge above
    set arrivals [clock_arrivals [sta::find_pin $pin] $edge]
    set clock [sink_clock $arrivals]
    if {$clock eq ""} {
        record unclocked $pin
        continue
    }
    lassign [dict get $arrivals $clock] early late
    dict set sink_times $pin [list $clock $early $late]
    set kind [expr {$cell in $sram_cells ? "sram" : "flop"}]
    set chain [expr {[llength $above] ? [join $above ,] : "-"}]
    record sink $pin [clock_level $instance] $kind $cell $clock $early $late $chain
}

# --------------------------------------------------------------------------
# Shard clock pins
# --------------------------------------------------------------------------

# A copy's pin arrival is read at the cells on its clk net inside the copy,
# so it includes the wire from the pin to the first cell.
foreach copy $shard_copies {
    foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
        if {[$pin is_hierarchical] || ![$pin is_load]} continue
        dict for {clock times} [clock_arrivals $pin rise] {
            record copy_pin $copy [get_full_name $pin] $clock {*}$times
        }
    }
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

foreach gate [lsort -dictionary [dict keys $gates]] {
    lassign [dict get $gates $gate] level gclk
    set clk [sta::find_pin $gate/CLK]
    foreach {label pin} [list CLK $clk GCLK $gclk] {
        dict for {clock times} [clock_arrivals $pin rise] {
            record gate_pin $gate $level $label $clock {*}$times
        }
    }
}

# --------------------------------------------------------------------------
# Hold paths across the partition boundary
# --------------------------------------------------------------------------

# The clock pin that launches a register output, from its clock-to-output arc
proc launch_pin {pin} {
    set found ""
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "Reg Clk to Q"} { set found [get_full_name [$edge from_pin]] }
        }
        $edges finish
    }
    return $found
}

proc launch_early {start} {
    global sink_times
    set pin [launch_pin $start]
    if {$pin eq "" || ![dict exists $sink_times $pin]} { return - }
    return [lindex [dict get $sink_times $pin] 1]
}

# The data arrival at the first pin on the far side of the boundary, which
# for a path into a copy is the first cell input inside it.
proc boundary_arrival {path_end copy direction} {
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        set inside [string match $copy/* $name]
        if {($direction eq "into" && $inside) || ($direction eq "out" && !$inside)} {
            return [list $name [format %.2f [get_property $point arrival]]]
        }
    }
    return {- -}
}

set top_points {}
set copy_points {}
foreach instance [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ fake*"]] {
    set level [clock_level [get_full_name $instance]]
    if {$level eq "top"} { lappend top_points $instance } else { dict lappend copy_points $level $instance }
}
set top_starts [concat $top_points [all_inputs -no_clocks]]
set top_ends [concat $top_points [all_outputs]]

foreach copy $shard_copies {
    set inside [dict get $copy_points $copy]
    foreach {direction from to} [list into $top_starts $inside out $inside $top_ends] {
        set path_ends [find_timing_paths -path_delay min -from $from -to $to -group_path_count 10 -sort_by_slack]
        set rank 0
        foreach path_end [lrange $path_ends 0 9] {
            incr rank
            set start [get_full_name [get_property $path_end startpoint]]
            set end [get_full_name [get_property $path_end endpoint]]
            set start_clock [get_name [get_property $path_end startpoint_clock]]
            set end_clock [get_name [get_property $path_end endpoint_clock]]
            lassign [boundary_arrival $path_end $copy $direction] boundary_pin boundary_time
            record hold $copy $direction $rank [ps [$path_end slack]] $start $end $start_clock $end_clock \
                [launch_early [get_property $path_end startpoint]] [ps [$path_end target_clk_delay]] \
                $boundary_pin $boundary_time
        }
    }
}

# --------------------------------------------------------------------------
# Early data arrival at every shard input
# --------------------------------------------------------------------------

# Read at each cell input on the port's net inside the copy. Inputs held
# by case analysis have no arrival and are written as none.
foreach copy $shard_copies {
    set ports [[get_cells $copy] pin_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set port_name [$port port_name]
        if {[get_property $port direction] ne "input" || $port_name eq "clk"} continue
        set loads [[[$port term] net] pin_iterator]
        while {[$loads has_next]} {
            set pin [$loads next]
            if {[$pin is_hierarchical] || ![$pin is_load]} continue
            set early {}
            foreach property {arrival_min_rise arrival_min_fall} {
                set value [get_property $pin $property]
                if {[string is double -strict $value] && abs($value) < 1e6} { lappend early $value }
            }
            set early [expr {[llength $early] ? [format %.2f [tcl::mathfunc::min {*}$early]] : "none"}]
            record input_pin $copy $port_name [get_full_name $pin] $early
        }
        $loads finish
    }
    $ports finish
}

# --------------------------------------------------------------------------
# Enable paths of the root gates and the divider gate
# --------------------------------------------------------------------------

foreach gate [lsort -dictionary [dict keys $gates]] {
    if {![regexp {^u_clock_reset\.u_(shard_gate\d|axi_gate)\.u_cell$} $gate]} continue
    foreach {check side} {setup max hold min} {
        set path_end [lindex [find_timing_paths -path_delay $side -to [get_pins $gate/ENA] -group_path_count 1] 0]
        if {$path_end eq ""} {
            record enable $gate $check none - - - -
            continue
        }
        set start_pin [get_property $path_end startpoint]
        set launch -
        set launch_clock [launch_pin $start_pin]
        if {$launch_clock ne "" && [dict exists $sink_times $launch_clock]} {
            lassign [dict get $sink_times $launch_clock] - early late
            set launch [expr {$side eq "max" ? $late : $early}]
        }
        record enable $gate $check [ps [$path_end slack]] [get_full_name $start_pin] \
            [get_name [get_property $path_end startpoint_clock]] $launch [ps [$path_end target_clk_delay]]
    }
}

record end
close $records
close $session_log
exit 0
