# ==========================================================================
# clock_arrival.tcl  Clock arrival at register and macro clock pins
# ==========================================================================

namespace eval clock_arrival {

    # Arrival of each clock at one vertex, in seconds from the clock's own
    # source edge, by clock and scene. With midpoint set the value is the
    # mean of the early and the late arrival, as the port budgets count it,
    # otherwise the pair {early late}.
    proc at_vertex {vertex edge {midpoint 1}} {
        set found {}
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\d+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> scene clock mark]} continue
                set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [expr {[$path arrival] - [[get_clocks $clock] time $source_edge]}]
                if {![dict exists $found $clock $scene]} { dict set found $clock $scene [list $time $time] }
                lassign [dict get $found $clock $scene] early late
                if {$side eq "min"} { set early [expr {min($early, $time)}] } else { set late [expr {max($late, $time)}] }
                dict set found $clock $scene [list $early $late]
            }
            $paths finish
        }
        if {$midpoint} {
            dict for {clock scenes} $found {
                dict for {scene times} $scenes {
                    dict set found $clock $scene [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
                }
            }
        }
        return $found
    }

    # Names of the hard macros: SRAMs and hardened partitions
    proc macros {} {
        set names {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
        }
        return $names
    }

    # Clock pins of every flop and macro, less the instances named
    proc sinks {{exclude {}}} {
        set skip {}
        foreach name $exclude { dict set skip $name 1 }
        set pins {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $skip [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set term [$inst findITerm clk]
            } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
                set term [$inst findITerm CLK]
            } else {
                continue
            }
            if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
            set pin [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for [$inst getName]" }
            lappend pins $pin
        }
        return $pins
    }

    # Latency of every sink by clock, pin and scene, in seconds, each the
    # midpoint of early and late arrival
    proc latencies {{exclude {}}} {
        sta::worst_slack_cmd max
        set found {}
        foreach pin [sinks $exclude] {
            set vertex [lindex [$pin vertices] 0]
            dict for {clock scenes} [at_vertex $vertex rise 1] {
                dict set found $clock $pin $scenes
            }
        }
        return $found
    }
}
