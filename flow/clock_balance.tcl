# ==========================================================================
# clock_balance.tcl  Shard clock leaves moved toward the median leaf
# ==========================================================================

namespace eval clock_balance {
    variable chain_cell  BUFx2_ASAP7_75t_SL
    variable leaf_driver BUFx16f_ASAP7_75t_SL
}

proc clock_balance::pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc clock_balance::input_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    return $loads
}

# The tree stage ends each leaf in a private chain of delay buffers. Each
# leaf that drives flops or SRAMs alone moves toward the median of the flop
# leaves' means on the parasitics loaded, and the SRAMs toward that median
# less sram_lead: a late leaf loses buffers of its chain, nearest its
# driver first, and an early one gains buffers in front of its driver, one
# for each buffer delay measured on the chains, rounded. New cells and nets
# are named with tag. Returns the median, the counts and the flop leaves'
# means before.
proc clock_balance::leaves {tag sram_lead} {
    variable chain_cell
    variable leaf_driver
    set block [ord::get_db_block]

    # Leaves and their chains
    set leaves {}
    set stage_delays {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $leaf_driver} continue
        set times {}
        set kind  {}
        foreach term [input_loads $net] {
            set master [[$term getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                set kind flops
            } elseif {[$master isBlock]} {
                set kind sram
            } else {
                set times {}
                break
            }
            lappend times [pin_arrival $term]
        }
        if {![llength $times]} continue
        set chain {}
        set up [[[$driver getInst] findITerm A] getNet]
        while {1} {
            set feed [$up getFirstOutput]
            if {$feed eq "NULL" || [[[$feed getInst] getMaster] getName] ne $chain_cell} break
            if {[llength [input_loads $up]] != 1} break
            lappend chain [$feed getInst]
            lappend stage_delays [expr {[pin_arrival [[$feed getInst] findITerm A]] - [pin_arrival $feed]}]
            set up [[[$feed getInst] findITerm A] getNet]
        }
        lappend leaves [list [$driver getInst] $kind [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $chain]
    }
    set flop_means [lsort -real [lmap leaf $leaves { if {[lindex $leaf 1] ne "flops"} continue; lindex $leaf 2 }]]
    if {![llength $flop_means]} { error "no clock leaf drives flops alone" }
    if {![llength $stage_delays]} { error "no clock leaf has a delay chain" }
    set median      [lindex $flop_means [expr {[llength $flop_means] / 2}]]
    set stage_delay [expr {-[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]

    # Moves
    set removed 0
    set added   0
    set master  [[ord::get_db] findMaster $chain_cell]
    foreach leaf $leaves {
        lassign $leaf driver kind mean chain
        set target [expr {$kind eq "sram" ? $median - $sram_lead : $median}]
        set count  [expr {round(($target - $mean) / $stage_delay)}]
        foreach stage [lrange $chain 0 [expr {min(-$count, [llength $chain]) - 1}]] {
            set in  [[$stage findITerm A] getNet]
            set out [[$stage findITerm Y] getNet]
            foreach term [input_loads $out] {
                $term disconnect
                $term connect $in
            }
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $out
            incr removed
        }
        for {set i 0} {$i < $count} {incr i} {
            set input [$driver findITerm A]
            set in    [$input getNet]
            set stage [odb::dbInst_create $block $master clkbuf_balance_${tag}_$added]
            set out   [odb::dbNet_create $block clknet_balance_${tag}_$added]
            $out setSigType CLOCK
            [$stage findITerm A] connect $in
            [$stage findITerm Y] connect $out
            $input disconnect
            $input connect $out
            lassign [$input getAvgXY] found x y
            $stage setLocation $x $y
            $stage setPlacementStatus PLACED
            incr added
        }
    }
    puts [format "clock leaves balanced to %.1f ps (SRAMs %.1f ps): buffer %.1f ps, %d removed, %d added, flop leaf means %.1f to %.1f ps before" \
        $median [expr {$median - $sram_lead}] $stage_delay $removed $added [lindex $flop_means 0] [lindex $flop_means end]]
    return [dict create median $median removed $removed added $added \
        low [lindex $flop_means 0] high [lindex $flop_means end] stage $stage_delay]
}
