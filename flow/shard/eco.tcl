# ==========================================================================
# eco.tcl  Shard post-route repair on extracted wires
# ==========================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../checks.tcl
source [file dirname [info script]]/../clock_balance.tcl

set build  $::env(SHARD_BUILD)
set script [file normalize [info script]]
suppress_message STA 1212

# The stage runs in several sessions of this file, chosen by ECO_STEP:
# repair, route and figures each get their own, and the session without
# ECO_STEP runs them in turn. The router then holds no timing data, and
# the shift SDC never meets the functional one.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "stage"}]

# --------------------------------------------------------------------------
# Timing session
# --------------------------------------------------------------------------

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so in
# shift the sequential views are read from copies without that condition,
# or the gated registers would go untimed.
proc shift_liberty {lib} {
    global build
    if {![string match *_SEQ_* [file tail $lib]]} { return $lib }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        error "no ICG condition to take out of $lib"
    }
    file mkdir $build/eco_liberty
    set copy $build/eco_liberty/[file tail $lib]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    return $copy
}

# Each corner reads the SPEF on its own, as one read leaves the fast
# corner's hold some picoseconds off.
proc load_timing {mode database spef} {
    global sram_lib
    read_db $database
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat [kit_liberty $corner] [list $sram_lib]] {
            if {$mode eq "shift"} { set lib [shift_liberty $lib] }
            read_liberty -corner $corner $lib
        }
    }
    set ::clock_tree_built 1
    read_sdc_strict constraints/ctu_shard_$mode.sdc
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

# Worst and total slack in ps at each corner, and pins over the slew limit
proc timing_figures {} {
    sta::find_requireds
    set figures {}
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            dict set figures "$corner $check" [list \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    dict set figures slew [sta::max_slew_violation_count]
    return $figures
}

proc figures_line {label figures} {
    set line [format "%-24s" $label]
    foreach key {{SS setup} {FF setup} {SS hold} {FF hold}} {
        lassign [dict get $figures $key] worst total
        append line [format "  %7.1f %9.1f" $worst $total]
    }
    append line [format "  %5d" [dict get $figures slew]]
    puts $line
    return $line
}

proc write_result {result} {
    set stream [open $::env(ECO_OUT) w]
    puts $stream $result
    close $stream
}

# ==========================================================================
# Figures of one mode on a routed database
# ==========================================================================

if {$step eq "figures"} {
    load_timing $::env(ECO_MODE) $::env(ECO_DB) $::env(ECO_SPEF)
    write_result [timing_figures]
    if {[info exists ::env(ECO_PATHS)]} {
        set report $::env(ECO_PATHS)
        report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > $report
        report_checks -path_delay min -scenes SS -group_path_count 5 -digits 1 >> $report
        report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $report
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    }
    exit
}

# ==========================================================================
# Clock leaves over the slew limit at TT
# ==========================================================================

# The tree stage splits leaves by height on the placement estimate, and in
# run 21 two routed leaves of 30 to 34 um came out at 59.6 and 62.7 ps of
# clock-pin slew at TT against 60: their drivers' outputs stood at 20 to
# 24 ps, so the rest is the leaf's wire. The sign-off limit is judged at
# TT, so this session times the routed layout at TT alone and names the
# leaf drivers whose farthest flop sees more than ECO_CLOCK_SLEW ps.
if {$step eq "clock_slew"} {
    read_db $::env(ECO_DB)
    define_corners TT
    foreach lib [concat [kit_liberty TT] [list $sram_lib]] { read_liberty -corner TT $lib }
    set ::clock_tree_built 1
    read_sdc_strict constraints/ctu_shard_func.sdc
    read_spef -corner TT $::env(ECO_SPEF)
    set block [ord::get_db_block]
    set limit $::env(ECO_CLOCK_SLEW)
    set leaves {}
    set worst 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set flops 0
        set high  0.0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            if {![string match SDFH* [[[$term getInst] getMaster] getName]]} { set flops 0; break }
            incr flops
            set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set high [expr {max($high, $slew)}]
        }
        if {$flops < 4} continue
        set worst [expr {max($worst, $high)}]
        if {$high > $limit} { lappend leaves [list [[$driver getInst] getName] [format %.1f $high]] }
    }
    puts "clock leaves over $limit ps at TT: [llength $leaves], worst [format %.1f $worst] ps"
    write_result [dict create leaves $leaves worst $worst]
    exit
}

# ==========================================================================
# Repair on routed wires
# ==========================================================================

if {$step eq "repair"} {
    set round $::env(ECO_ROUND)
    load_timing func $::env(ECO_DB) $::env(ECO_SPEF)
    set block [ord::get_db_block]
    set_dont_use $kit_dont_use
    set_kit_rc

    # A new net routed into the finished layout detours round the wires
    # already there. In run 22's first round the new signal nets estimated
    # over 5 fF came out of the router at 1.5 to 1.7 times their placement
    # estimate (median), and a slew buffer's 22 fF net at 49 fF cost 265 ps
    # at its loads. Nets that were there before and lost or gained pins
    # came out at 1.0 to 1.1 times, as in the whole routed design. New
    # signal nets are therefore estimated with the signal wire scaled by
    # 1.6, and the rest with the kit's values.
    set stream [open $kit_dir/setRC.tcl]
    if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $stream] all wire_r wire_c]} {
        error "no signal wire values in $kit_dir/setRC.tcl"
    }
    close $stream
    proc signal_wire {scale} {
        global kit_rc_scale wire_r wire_c
        lassign $kit_rc_scale r_scale c_scale
        set_wire_rc -signal -resistance [expr {$wire_r * $r_scale * $scale}] \
            -capacitance [expr {$wire_c * $c_scale * $scale}]
    }
    set new_net_scale 1.6
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.10
    set_global_routing_layer_adjustment M3 0.05
    set_global_routing_layer_adjustment M5 0.05
    set summary {}

    # Untouched nets keep their extracted wires. Nets that a repair
    # changes get placement estimates, never the wire-load model, which
    # would size delay cells for no wire at all.
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    lappend summary [figures_line "round $round, extracted" [timing_figures]]

    proc net_terms {net} {
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        return [lsort $terms]
    }
    set before_net [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before_net [$net getName] [net_terms $net]
    }
    set before_inst [dict create]
    foreach inst [$block getInsts] {
        dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # The resizer estimates every net that it touches, those of resized
    # cells included, and the estimates run well short of the routed wires.
    # After each repair the extracted wires are read again, and only nets
    # whose pins changed keep estimates. The SPEF names pins that such nets
    # have lost (STA-1651).
    suppress_message STA 1651
    proc refresh_parasitics {} {
        global before_net
        foreach corner {SS FF} {
            read_spef -corner $corner $::env(ECO_SPEF)
        }
        set new_nets {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} continue
            set name [$net getName]
            if {![dict exists $before_net $name]} {
                lappend new_nets $name
                continue
            }
            if {[dict get $before_net $name] eq [net_terms $net]} continue
            est::estimate_parasitic_net [sta::find_net $name]
        }
        signal_wire $::new_net_scale
        foreach name $new_nets { est::estimate_parasitic_net [sta::find_net $name] }
        signal_wire 1.0
    }

    # Hold cells are the holdN instances, and taps, fill and macros are no
    # cell area, as in the target check.
    proc hold_share {} {
        set cells 0.0
        set hold  0.0
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
            set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
            set cells [expr {$cells + $area}]
            if {[regexp {^hold\d+$} [$inst getName]]} { set hold [expr {$hold + $area}] }
        }
        return [expr {100.0 * $hold / $cells}]
    }
    set hold_share_before [hold_share]

    global_route -start_incremental

    # ----------------------------------------------------------------------
    # Clock leaves balanced on the extracted wires
    # ----------------------------------------------------------------------

    # On run 21's routed shard the leaves' means at SS spread 410.9 to
    # 490.5 ps where the tree stage's trim left 408.5 to 427.7, and with the
    # SRAMs at 393.7 to 428.7 ps the shard's own sinks spanned 99 ps, which
    # leaves the top nothing of the 100 ps skew limit. The leaves are moved
    # toward the median leaf on the extracted wires, and the setup and hold
    # repairs below see the new arrivals.
    set clock_balance [clock_balance::leaves $round 30.0]
    set removed  [dict get $clock_balance removed]
    set inserted [dict get $clock_balance added]

    # ----------------------------------------------------------------------
    # Clock leaves over the slew limit, split in two
    # ----------------------------------------------------------------------

    # Each leaf that the clock_slew session named is cut across its longer
    # side into two halves of equal flop count: the driver moves to the
    # centre of one half, and a second buffer of its kind, fed from the
    # driver's own input, stands at the centre of the other. Both nets are
    # new to the router, and the setup and hold repairs below see the new
    # arrivals.
    set clock_splits 0
    foreach entry $::env(ECO_CLOCK_SPLIT) {
        set driver [$block findInst [lindex $entry 0]]
        if {$driver eq "NULL"} { error "no clock leaf driver [lindex $entry 0]" }
        set net  [[$driver findITerm Y] getNet]
        set feed [[$driver findITerm A] getNet]
        set sinks {}
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            lassign [$term getAvgXY] found x y
            lappend sinks [list $x $y $term]
            lappend xs $x
            lappend ys $y
        }
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sinks [lsort -integer -index [expr {$tall >= $wide ? 1 : 0}] $sinks]
        set half  [expr {[llength $sinks] / 2}]
        set parts [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
        set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_${round}_$clock_splits]
        set split_net [odb::dbNet_create $block clknet_split_${round}_$clock_splits]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $split_net
        foreach term [lmap member [lindex $parts 1] { lindex $member 2 }] {
            $term disconnect
            $term connect $split_net
        }
        foreach inst [list $driver $buffer] part $parts {
            set x [expr {round([tcl::mathop::+ {*}[lmap m $part { lindex $m 0 }]] / double([llength $part]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap m $part { lindex $m 1 }]] / double([llength $part]))}]
            # The tree's buffers are FIRM, which bars a move.
            $inst setPlacementStatus PLACED
            $inst setLocation $x $y
        }
        incr clock_splits
    }
    # Edits made through the database leave the estimator with invalid
    # nets, which stops the repairs below with EST-0104, so the whole
    # design is estimated once more before the extracted wires are read.
    if {$clock_splits || $removed || $inserted} {
        puts "clock leaves split: $clock_splits"
        estimate_parasitics -placement
        refresh_parasitics
        lappend summary [figures_line "clock leaves balanced, split" [timing_figures]]
    }
    set flop_times {}
    set sram_times {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach term [clock_balance::input_loads $net] {
            set master [[$term getInst] getMaster]
            if {[string match SDFH* [$master getName]]} { lappend flop_times [clock_balance::pin_arrival $term] }
            if {[$master isBlock]} { lappend sram_times [clock_balance::pin_arrival $term] }
        }
    }
    lappend summary [format "clock arrivals at SS, estimate: flops %.1f to %.1f ps, SRAMs %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] \
        [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    puts [lindex $summary end]

    # ----------------------------------------------------------------------
    # Slew and capacitance
    # ----------------------------------------------------------------------

    # scan_en and test_mode are constant in either mode, but their nets
    # must meet the slew limit all the same.
    # Every round repairs slew first: the second round sees the first
    # round's new nets on their extracted wires, which in run 21 left 164
    # pins over the limit where the estimate had none, and the round
    # without this repair ended at 107 against 78 before repair.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    refresh_parasitics
    lappend summary [figures_line "slew repaired" [timing_figures]]

    # ----------------------------------------------------------------------
    # Hold in both modes
    # ----------------------------------------------------------------------

    # With scan_en and test_mode free, the scan hops are timed at the core
    # clock next to the functional paths. Shift has the same clock tree,
    # uncertainty and minimum port delays, so one repair serves both modes.
    # The delay cells are otherwise barred by the kit's don't-use list, and
    # the cap on added cells keeps the hold cells under their area limit.
    # Hold is repaired ahead of setup: after it, on run 22's routed shard,
    # it took the slow corner's setup from -35.0 to -60.0 ps, and from
    # -23.9 to -69.9 ps in a trial with the new nets' scaled estimates.
    # The setup passes then work round the hold cells, and a last hold
    # pass, which keeps 10 ps of setup, takes back what they broke.
    set hold_limit_pct 9.5
    proc repair_hold {setup_margin percent label} {
        global kit_dont_use summary
        unset_case_analysis [get_ports {scan_en test_mode}]
        unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
        if {[catch {repair_timing -hold -hold_margin 5 -setup_margin $setup_margin -max_buffer_percent $percent} message]} {
            if {![string match *RSZ-0060* $message]} { error $message }
            puts "hold repair stopped at its cell limit"
        }
        set_dont_use $kit_dont_use
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        refresh_parasitics
        lappend summary [figures_line $label [timing_figures]]
    }
    repair_hold 0 3 "hold repaired"

    # ----------------------------------------------------------------------
    # Setup
    # ----------------------------------------------------------------------

    # Each pass sees the cells that it resizes on estimated wires, so it
    # stops short of its margin once the extracted wires are read again.
    # Passes go on until the slow corner keeps 5 ps. Buffer removal would
    # take out the hold cells. New nets come out of the router with up to
    # 200 ps more than their estimate, so the second round only resizes
    # cells.
    set setup_moves [expr {$round == 1 ? {} : {-skip_buffering -skip_gate_cloning}}]
    for {set pass 1} {$pass <= 4} {incr pass} {
        repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal {*}$setup_moves
        refresh_parasitics
        set figures [timing_figures]
        lappend summary [figures_line "setup pass $pass" $figures]
        if {[lindex [dict get $figures {SS setup}] 0] >= 5.0} break
    }

    repair_hold 10 1 "hold repaired again"
    set hold_share_after [hold_share]
    if {$hold_share_after > $hold_limit_pct} {
        error [format "hold cells take %.2f%% of the cell area, over %.1f%%" $hold_share_after $hold_limit_pct]
    }

    # ----------------------------------------------------------------------
    # Legalisation of new and resized cells
    # ----------------------------------------------------------------------

    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_inst $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $before_inst $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    refresh_parasitics
    lappend summary [figures_line "legalised" [timing_figures]]

    # ----------------------------------------------------------------------
    # Nets to route again
    # ----------------------------------------------------------------------

    set added   [dict create]
    set resized [dict create]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before_inst $name]} {
            dict incr added $master
            dict set changed $name 1
            continue
        }
        lassign [dict get $before_inst $name] old_master location
        if {$old_master ne $master} { dict incr resized "$old_master to $master" }
        if {$old_master ne $master || $location ne [$inst getLocation]} { dict set changed $name 1 }
    }

    # Pins of the cells that abut a changed cell can lose their access
    # points to it, and a wire kept on such a pin stops the router with
    # DRT-1231, so their nets are routed again as well.
    set rows [dict create]
    foreach name [dict keys $changed] {
        set box [[$block findInst $name] getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set reach [[[lindex [$block getRows] 0] getSite] getWidth]
    set neighbours [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]] || [dict exists $changed [$inst getName]]} continue
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        foreach span [dict get $rows [$box yMin]] {
            lassign $span left right
            if {$left <= $x1 && $right >= $x0} {
                dict set neighbours [$inst getName] 1
                break
            }
        }
    }

    # The signal nets that the input's router report names in a violation
    # are routed again too: run 22's route left one spacing marker between
    # a signal wire and the VDD rail after its 30 passes.
    set marked [dict create]
    set stream [open $::env(ECO_DRC_IN)]
    foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $stream]] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $names] { dict set marked $name 1 }
    }
    close $stream
    set touched_nets 0
    set neighbour_nets 0
    set marked_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set touched [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_terms $net]}]
        if {!$touched && [dict exists $marked $name]} {
            set touched 1
            incr marked_nets
        }
        set near 0
        foreach iterm [$net getITerms] {
            set inst [[$iterm getInst] getName]
            if {[dict exists $changed $inst]} { set touched 1; break }
            if {[dict exists $neighbours $inst]} { set near 1 }
        }
        if {!$touched && !$near} continue
        if {$touched} { incr touched_nets } else { incr neighbour_nets }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "changed cells [dict size $changed], changed nets $touched_nets (of them named by the router's report $marked_nets), neighbouring nets $neighbour_nets"
    # The route stage left some overflow where the SRAM rows meet, so the
    # changed nets may cross it too. The detailed router's count decides.
    global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion_$round.rpt
    write_db $::env(ECO_OUT_DB)

    write_result [dict create summary $summary added $added resized $resized \
        changed_cells [dict size $changed] changed_nets $touched_nets neighbour_nets $neighbour_nets \
        hold_share [list $hold_share_before $hold_share_after] \
        estimate [timing_figures]]
    exit
}

# ==========================================================================
# Detailed route of the nets without wires
# ==========================================================================

if {$step eq "route"} {
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M6 -clock M4-M6

    set open_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} { error "net [$net getName] has neither wire nor guide" }
        incr open_nets
    }
    puts "nets to route: $open_nets"

    # A kept wire on a pin that has lost its access point stops the
    # router with DRT-1231. The session then names the nets to free and
    # ends: a second detailed_route in the same session, as before run 21,
    # started from what the stopped one left and ended its 30 passes at
    # 11,749 violations, where run 19's session of the same size ended at
    # 7. The stage frees the nets and routes again in new sessions, up to
    # six.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(ECO_DRC) \
        -droute_end_iter $::env(ECO_ROUTER_PASSES) -or_seed 1 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![string match *DRT-1231* $message]} { error $message }

        # The error returned names only the message, so the pins are read
        # from the router's output.
        set names [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
        set words [lmap {line name} $names { set name }]
        lappend words {*}[regsub -all {[^A-Za-z0-9_/\[\]\.\$\\]+} $message " "]
        # Every net of the named pin's cell is freed, since in run 21 each
        # session stopped on one more pin, two of them on cells whose other
        # pins had kept their wires.
        set free {}
        foreach word $words {
            set nets {}
            set net [$block findNet $word]
            if {$net ne "NULL"} { lappend nets $net }
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL"} {
                foreach term [[$iterm getInst] getITerms] {
                    if {[$term getNet] ne "NULL"} { lappend nets [$term getNet] }
                }
            }
            foreach net $nets {
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getWire] ne "NULL" && [$net getName] ni $free} { lappend free [$net getName] }
            }
        }
        puts "router stopped: $message; nets to free: [llength $free]"
        if {![llength $free]} { error "router stopped and no net to free: $message" }
        write_result [dict create stopped 1 free $free nets $open_nets]
        exit
    }
    set violations [drt::detailed_route_num_drvs]
    puts "route violations: $violations"

    check_antennas -report_file $::env(ECO_ANTENNAS)
    if {![design_is_routed]} { error "nets are left unrouted" }
    write_db $::env(ECO_OUT_DB)
    write_result [dict create stopped 0 violations $violations nets $open_nets]
    exit
}

# ==========================================================================
# Nets freed after a stopped route
# ==========================================================================

# The wires of the nets named are removed, and the global router gives
# them guides again, as in the repair step.
if {$step eq "free"} {
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.10
    set_global_routing_layer_adjustment M3 0.05
    set_global_routing_layer_adjustment M5 0.05
    global_route -start_incremental
    set freed 0
    foreach name $::env(ECO_FREE) {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name to free" }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    if {!$freed} { error "none of the nets named has a wire: $::env(ECO_FREE)" }
    global_route -end_incremental -allow_congestion
    write_db $::env(ECO_OUT_DB)
    write_result [dict create freed $freed]
    exit
}

# ==========================================================================
# Stage
# ==========================================================================

# Runs one step of this file in a session of its own and returns what it
# wrote, a Tcl dictionary.
proc run_step {step threads label settings} {
    global build script
    set out $build/eco_$label.txt
    file delete $out
    set settings [dict merge $settings [dict create ECO_STEP $step ECO_OUT $out]]
    dict for {name value} $settings { set ::env($name) $value }
    set log $build/eco_$label.log
    set failed [catch {exec openroad -no_init -exit -threads $threads -log $log $script > /dev/null 2>@1} message]
    foreach name [dict keys $settings] { unset ::env($name) }
    if {$failed || ![file exists $out]} {
        catch {puts [exec tail -n 15 $log]}
        error "eco step $label failed: $message"
    }
    set stream [open $out]
    set result [read $stream]
    close $stream
    return $result
}

proc extract {database spef} {
    global build
    set ::env(EXTRACT_DB)   $database
    set ::env(EXTRACT_SPEF) $spef
    set log $build/eco_extract_[file rootname [file tail $spef]].log
    set failed [catch {exec openroad -no_init -exit -threads 4 -log $log flow/extract.tcl > /dev/null 2>@1} message]
    unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
    if {$failed || ![file exists $spef]} {
        catch {puts [exec tail -n 15 $log]}
        error "extraction of $database failed: $message"
    }
}

proc mode_figures {label database spef {paths {}}} {
    set figures {}
    foreach mode {func shift} {
        set settings [dict create ECO_MODE $mode ECO_DB $database ECO_SPEF $spef]
        if {$paths ne ""} { dict set settings ECO_PATHS ${paths}_$mode.rpt }
        dict set figures $mode [run_step figures 4 ${label}_$mode $settings]
    }
    return $figures
}

set start [clock seconds]
file delete $build/eco.odb
set summary {}

# --------------------------------------------------------------------------
# Routed database
# --------------------------------------------------------------------------

set stream [open $build/route_drc.rpt]
set violation_bound [regexp -all -line {^violation type:} [read $stream]]
close $stream

set before [mode_figures routed $build/route.odb $build/route.spef]
foreach mode {func shift} {
    lappend summary [figures_line "routed, $mode" [dict get $before $mode]]
}

# --------------------------------------------------------------------------
# Repair rounds
# --------------------------------------------------------------------------

# The first round repairs slew, setup and hold. A second round repairs
# setup once more if the new wires lost slack against the estimates.
set database $build/route.odb
set spef     $build/route.spef
set rounds   {}
set clock_slew_limit 54.0
set clock_before [run_step clock_slew 4 clock_slew_routed [dict create ECO_DB $database \
    ECO_SPEF $spef ECO_CLOCK_SLEW $clock_slew_limit]]
set clock_leaves [dict get $clock_before leaves]
lappend summary [format "routed, clock-pin slew at TT worst %.1f ps, %d leaves over %.1f" \
    [dict get $clock_before worst] [llength $clock_leaves] $clock_slew_limit]
set candidates [list [dict create label routed database $database spef $spef figures $before \
    clock [dict get $clock_before worst] violations $violation_bound]]
for {set round 1} {$round <= 2} {incr round} {
    set drc_in [expr {$round == 1 ? "$build/route_drc.rpt" : "$build/eco_drc_[expr {$round - 1}].rpt"}]
    set repair [run_step repair 4 repair_$round [dict create ECO_ROUND $round \
        ECO_DB $database ECO_SPEF $spef ECO_OUT_DB $build/eco_placed_$round.odb \
        ECO_CLOCK_SPLIT $clock_leaves ECO_DRC_IN $drc_in]]
    foreach line [dict get $repair summary] { lappend summary $line }

    # The pass limit keeps the router out of the late stubborn-tile passes
    # that need twice the memory, and a count over the route stage's own
    # fails the stage below.
    set route_db $build/eco_placed_$round.odb
    set label    route_$round
    for {set attempt 1} {1} {incr attempt} {
        set route [run_step route 8 $label [dict create ECO_DB $route_db \
            ECO_OUT_DB $build/eco_routed_$round.odb ECO_DRC $build/eco_drc_$round.rpt \
            ECO_ANTENNAS $build/eco_antennas_$round.rpt ECO_ROUTER_PASSES 30]]
        if {![dict get $route stopped]} break
        if {$attempt == 6} { error "round $round: the router still stops with DRT-1231 after $attempt sessions" }
        set freed_db $build/eco_freed_${round}_$attempt.odb
        run_step free 4 free_${round}_$attempt [dict create ECO_DB $route_db \
            ECO_FREE [dict get $route free] ECO_OUT_DB $freed_db]
        set route_db $freed_db
        set label    route_${round}_[expr {$attempt + 1}]
    }
    set violations [dict get $route violations]
    lappend rounds [list $round $repair $route]

    set database $build/eco_routed_$round.odb
    set spef     $build/eco_routed_$round.spef
    extract $database $spef
    set after [mode_figures rerouted_$round $database $spef $build/eco_paths_$round]
    foreach mode {func shift} {
        lappend summary [figures_line "rerouted $round, $mode" [dict get $after $mode]]
    }

    set clock_after [run_step clock_slew 4 clock_slew_$round [dict create ECO_DB $database \
        ECO_SPEF $spef ECO_CLOCK_SLEW $clock_slew_limit]]
    set clock_leaves [dict get $clock_after leaves]
    lappend summary [format "rerouted $round, clock-pin slew at TT worst %.1f ps, %d leaves over %.1f" \
        [dict get $clock_after worst] [llength $clock_leaves] $clock_slew_limit]
    lappend candidates [dict create label "round $round" database $database spef $spef figures $after \
        clock [dict get $clock_after worst] violations $violations paths $build/eco_paths_$round]

    # A second round runs while setup fails and the first round's wires
    # came out worse than its estimate, or while slew or clock-pin slew
    # is left over the limits.
    set estimated [lindex [dict get [dict get $repair estimate] {SS setup}] 0]
    set extracted [lindex [dict get [dict get $after func] {SS setup}] 0]
    set slew_left [expr {[dict get [dict get $after func] slew] > 0 || [llength $clock_leaves] > 0}]
    if {$violations > $violation_bound} break
    if {($extracted >= 0 || $extracted >= $estimated) && !$slew_left} break
}

# --------------------------------------------------------------------------
# Database kept
# --------------------------------------------------------------------------

# A hold, slew or router miss breaks the part at any clock and a setup miss
# only at this one, so each candidate, the routed database among them, is
# ranked first by how many of those checks it misses (hold at either
# corner in either mode, slew, clock-pin slew over the split limit, router
# violations over the route stage's count), then by its slow-corner setup,
# worst and then total. Run 23's routed shard missed FF hold by 55.0 ps on
# 82 slew pins at -25.3 ps of setup, and a round that clears those at some
# cost in setup goes on.
proc misses {candidate} {
    global violation_bound clock_slew_limit
    set failed {}
    foreach mode {func shift} {
        set figures [dict get $candidate figures $mode]
        foreach key {{SS hold} {FF hold}} {
            if {[lindex [dict get $figures $key] 0] < 0} { lappend failed "$mode $key" }
        }
        if {[dict get $figures slew] > 0} { lappend failed "$mode slew" }
    }
    if {[dict get $candidate clock] > $clock_slew_limit} { lappend failed "clock-pin slew" }
    if {[dict get $candidate violations] > $violation_bound} { lappend failed "router violations" }
    return $failed
}
set verdicts {}
set ranked   {}
foreach candidate $candidates {
    set failed [misses $candidate]
    lassign [dict get $candidate figures func {SS setup}] worst total
    lappend ranked [list [llength $failed] [expr {-$worst}] [expr {-$total}] $candidate]
    lappend verdicts [format "%-10s misses %d (%s), SS setup %.1f ps, total %.1f ps" [dict get $candidate label] \
        [llength $failed] [join $failed {, }] $worst $total]
}
# Tcl's sort is stable, so the keys are sorted last to first.
set ranked [lsort -real -index 2 $ranked]
set ranked [lsort -real -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
set kept   [lindex $ranked 0 3]
lappend verdicts "kept: [dict get $kept label]"

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report $build/eco_timing.rpt
set file [open $report w]
puts $file "ctu_shard post-route repair"
puts $file ""
puts $file "Worst and total negative slack in ps, pins over the slew limit. Rows named"
puts $file "routed, extracted and rerouted are timed on extracted wires, the others on"
puts $file "extracted wires with placement estimates for the changed nets."
puts $file ""
puts $file [format "%-24s  %17s  %17s  %17s  %17s  %5s" "" "SS setup" "FF setup" "SS hold" "FF hold" "slew"]
foreach line $summary { puts $file $line }
puts $file ""
foreach line $verdicts { puts $file $line }
foreach entry $rounds {
    lassign $entry round repair route
    puts $file ""
    puts $file "Round $round"
    puts $file [format "  changed cells %d, changed nets %d, neighbouring nets routed again %d" \
        [dict get $repair changed_cells] [dict get $repair changed_nets] [dict get $repair neighbour_nets]]
    puts $file [format "  hold cells %.2f%% of cell area before, %.2f%% after" {*}[dict get $repair hold_share]]
    puts $file [format "  router violations %d (route stage %d), %d nets routed" \
        [dict get $route violations] $violation_bound [dict get $route nets]]
    puts $file "  cells added"
    dict for {master count} [dict get $repair added] { puts $file [format "    %-40s %5d" $master $count] }
    puts $file "  cells resized"
    dict for {swap count} [dict get $repair resized] { puts $file [format "    %-60s %5d" $swap $count] }
}
puts $file ""
puts $file "Run time [expr {[clock seconds] - $start}] s"
close $file
if {[dict exists $kept paths]} {
    foreach mode {func shift} {
        exec cat [dict get $kept paths]_$mode.rpt >> $report
    }
}

foreach line $summary { puts $line }
foreach line $verdicts { puts $line }
# A copy keeps its source's date, and a routed database kept as it is
# would then look older than the stage's inputs, so that make runs the
# stage again, as it did after run 23's stage.
file copy -force [dict get $kept database] $build/eco.odb
file copy -force [dict get $kept spef]     $build/eco.spef
file mtime $build/eco.odb  [clock seconds]
file mtime $build/eco.spef [clock seconds]
puts "eco stage: [expr {[clock seconds] - $start}] s"
