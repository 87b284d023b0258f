# ==========================================================================
# scan_order.tcl  Scan chains restitched by clock leaf
# ==========================================================================

# Placement stitches each chain by location, so nearly every hop joins two
# leaf nets, and their skew at FF breaks hold on the scan inputs. Each
# chain keeps its flops, its first and last flop and its ports, and the
# flops between are regrouped by leaf net, so that most hops share a leaf
# buffer.

namespace eval scan_order {

    # Scan inputs reached from a net through buffers, and the buffers passed
    proc successors {net} {
        set found   {}
        set passed  {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend passed  $inst
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        return [list $found $passed]
    }

    # Length in um of the hops between flops and the number of hops between
    # leaf nets
    proc cost {flops} {
        set length 0.0
        set across 0
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
            lassign [$from getLocation] x0 y0
            lassign [$to getLocation] x1 y1
            set length [expr {$length + [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
            if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr across }
        }
        return [list $length $across]
    }

    # New order of one chain: its leaf nets by their mean place along the
    # old chain, and within a net, each next flop the nearest one left
    proc clock_order {members} {
        set groups {}
        set index  0
        foreach flop [lrange $members 1 end-1] {
            lassign [$flop getLocation] x y
            dict lappend groups [[$flop findITerm CLK] getNet] [list $flop $x $y [incr index]]
        }
        set ranked [lsort -real -index 0 [lmap {net entries} $groups {
            set places [lmap entry $entries { lindex $entry 3 }]
            list [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}] $entries
        }]]

        set order [list [lindex $members 0]]
        lassign [[lindex $members 0] getLocation] x y
        foreach group $ranked {
            set left [lindex $group 1]
            while {[llength $left]} {
                set distances [lmap entry $left { expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)} }]
                set nearest   [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
                lassign [lindex $left $nearest] flop x y
                lappend order $flop
                set left [lreplace $left $nearest $nearest]
            }
        }
        return [lappend order [lindex $members end]]
    }

    # Restitches every chain that starts at a scan_in port and reaches this
    # level's own flops, writes the chains to a file, removes the buffers
    # that served only the old hops, and returns one report line a chain.
    # Scan inputs that reach no flop of this level pass to a partition.
    proc restitch {chain_path expected} {
        set block [ord::get_db_block]
        set ports {}
        foreach bterm [$block getBTerms] { dict set ports [string map {"\\" ""} [$bterm getName]] $bterm }

        set report     {}
        set chain_file [open $chain_path w]
        set bypassed   {}
        set chains     0
        for {set port 0} {[dict exists $ports "scan_in\[$port\]"]} {incr port} {
            set net     [[dict get $ports "scan_in\[$port\]"] getNet]
            set members {}
            while 1 {
                lassign [successors $net] next passed
                if {![llength $next]} break
                if {[llength $next] > 1} { error "[$net getName] feeds [llength $next] scan inputs" }
                if {[llength $members]} { lappend bypassed {*}[lmap inst $passed { $inst getName }] }
                lappend members [lindex $next 0]
                set net [[[lindex $next 0] findITerm QN] getNet]
            }
            if {![llength $members]} continue
            if {[llength $members] < 3} { error "chain $port has [llength $members] flops" }
            incr chains

            set order  [clock_order $members]
            set source [[[lindex $order 0] findITerm QN] getNet]
            puts $chain_file "$port [[lindex $order 0] getName]"
            foreach flop [lrange $order 1 end] {
                set pin [$flop findITerm SI]
                $pin disconnect
                $pin connect $source
                set source [[$flop findITerm QN] getNet]
                puts $chain_file "$port [$flop getName]"
            }

            lassign [cost $members] length_before across_before
            lassign [cost $order]   length_after  across_after
            lappend report [format "scan chain %d  flops %5d  hops between leaf nets %5d to %4d  length %7.0f to %7.0f um" \
                $port [llength $order] $across_before $across_after $length_before $length_after]
            puts [lindex $report end]
        }
        close $chain_file
        if {$chains != $expected} { error "found $chains scan chains, not $expected" }

        # Buffers that only served the old hops now drive nothing and go.
        # They are removed by the resizer, because repair_design later
        # stopped on their stale pins when they were deleted behind its back
        # (ORD-2018). With no names, remove_buffers would strip every buffer
        # of the design.
        set removed 0
        while 1 {
            set idle {}
            foreach name [lsort -unique $bypassed] {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set net [[$inst findITerm Y] getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
                lappend idle $name
            }
            if {![llength $idle]} break
            remove_buffers {*}$idle
            if {[llength [lmap name $idle { if {[$block findInst $name] eq "NULL"} continue; set name }]]} {
                error "remove_buffers kept scan buffers that drive nothing"
            }
            incr removed [llength $idle]
        }
        puts "scan buffers removed: $removed"
        return $report
    }
}
