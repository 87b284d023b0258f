# ==========================================================================
# clock_gates.tcl  Test enables of the top's clock gates
# ==========================================================================

source flow/common.tcl
source flow/top/views.tcl
open_top_stage scan

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Test enables
# --------------------------------------------------------------------------

# Synthesis ties SE of the gates that it infers low. In mode shift every
# gate must pass every pulse, so each tied SE moves to test_mode, where the
# clock-gate wrappers already have theirs. An SE on any other net stops
# the stage.
set test_mode [$block findNet test_mode]
set gates     0
set moved     0
set gated     0

proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] &&
            [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set enable [$inst findITerm SE]
    set net    [$enable getNet]
    if {$net ne $test_mode} {
        if {$net eq "NULL" || ![tied_low $net]} {
            error "clock gate [$inst getName]: SE is on neither test_mode nor a tie cell"
        }
        $enable disconnect
        $enable connect $test_mode
        incr moved
    }
    incr gated [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $master -> level]} continue
    set net [[$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# --------------------------------------------------------------------------
# Checkpoint and report
# --------------------------------------------------------------------------

write_db $top_build/clock_gates.odb

set report [open $top_build/clock_gates.rpt w]
puts $report [format "clock gates          %6d" $gates]
puts $report [format "test enables moved   %6d" $moved]
puts $report [format "gated clock pins     %6d" $gated]
close $report
