# ==========================================================================
# clock_tree_walk.tcl  Clock network cells, gates and sinks of ctu_top
# ==========================================================================

# Walks the timing graph from each clock port through wires, buffers,
# inverters and clock gates, and stops at every pin with a register check
# (flops and SRAM clock pins). Generated clocks start on pins inside this
# walk, so only clocks on ports are its roots. The result is a dict:
#   sinks    {pin {instance cell edge gates}}  gates from the root down
#   network  {instance {cell gates}}           buffers, inverters, gates
#   gates    {instance {level gclk_pin}}       clock gates (ICG cells)
proc clock_tree_walk {} {
    set sinks {}
    set network {}
    set gates {}
    set visited {}
    set queue {}
    foreach clock [all_clocks] {
        if {[$clock is_generated] || [$clock is_virtual]} continue
        foreach source [$clock sources] { lappend queue [list $source {}] }
    }

    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] pin above
        set name [get_full_name $pin]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1

        set cell ""
        set instance_name ""
        if {![$pin is_top_level_port]} {
            set instance [$pin instance]
            set instance_name [get_full_name $instance]
            set cell [[$instance liberty_cell] name]
        }
        set gate [expr {[string match ICG* $cell] && [$pin port_name] eq "CLK"}]
        if {$gate} {
            dict set gates $instance_name [list [clock_level $instance_name] [sta::find_pin $instance_name/GCLK]]
        }

        set next {}
        set active ""
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role in {"Reg Clk to Q" setup hold recovery removal} && !$gate} {
                    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
                } elseif {$role in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
                    lappend next [$edge to_pin]
                }
            }
            $edges finish
        }

        if {$active ne ""} {
            dict set sinks $name [list $instance_name $cell $active $above]
            continue
        }
        if {$instance_name ne "" && ![dict exists $network $instance_name]} {
            dict set network $instance_name [list $cell $above]
        }
        if {$gate} { lappend above $instance_name }
        foreach to $next { lappend queue [list $to $above] }
    }
    return [dict create sinks $sinks network $network gates $gates]
}

# {clock {early late}} in ps of every clock that reaches the pin with the
# given edge, counted from the clock's own source edge
proc clock_arrivals {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[get_clocks $clock] time $source_edge]}]]
            if {![dict exists $found $clock]} { dict set found $clock [list $time $time] }
            lassign [dict get $found $clock] early late
            if {$side eq "min"} { set early [expr {min($early, $time)}] } else { set late [expr {max($late, $time)}] }
            dict set found $clock [list $early $late]
        }
        $paths finish
    }
    return $found
}

# The shard copy that holds a hierarchical name, or top
proc clock_level {name} {
    if {[regexp {^(u_shard\d+)/} $name -> copy]} { return $copy }
    return top
}
