# ==========================================================================
# flat_timing.tcl  Flat timing of ctu_top with every shard copy
# ==========================================================================

# One sta session per corner and mode, started from the project's root.
# clock_report.tcl sources this file with flat_session_only set and stops
# once the session is loaded and checked.

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set corner        $::env(FLAT_CORNER)
set mode          $::env(FLAT_MODE)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set shard_netlist $::env(FLAT_SHARD_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set shard_spef    $::env(FLAT_SHARD_SPEF)
set sdc           $::env(FLAT_SDC)
set out_dir       $::env(FLAT_OUT)
set unannotated_max $::env(FLAT_UNANNOTATED_MAX)

set shard_copies {u_shard0 u_shard1 u_shard2 u_shard3}
set sram_cells   {fakeram_256x128 fakeregfile_128x64}

file mkdir $out_dir
set session_log [open $out_dir/session.log w]

proc note {message} {
    puts $::session_log $message
    puts $message
}

# Every fault of the inputs ends the session with status 2, so that a
# caller can tell it from a timing miss (status 1).
proc input_fault {message} {
    note "FLAT INPUT FAULT: $message"
    close $::session_log
    exit 2
}

# Runs a command with its report captured, and stops on its error.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} { input_fault "$command: $message" }
    return $text
}

foreach file [list $top_netlist $shard_netlist $top_spef $shard_spef $sdc] {
    if {![file readable $file]} { input_fault "missing input $file" }
}
if {$corner ni {SS FF}} { input_fault "corner $corner is neither SS nor FF" }

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

source flow/common.tcl
suppress_msg 1212

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, because
# the condition on its falling arc disables the default arc. The kit's
# sequential views are read from a copy without that condition, so the
# gated registers stay timed in mode shift.
file mkdir $out_dir/liberty
foreach lib [kit_liberty $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$mended} { input_fault "no ICG condition to mend in $lib" }
        set lib $out_dir/liberty/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
    }
    read_liberty $lib
}

# The SRAMs have a typical view only, which the SDC derates by 10%.
foreach cell $sram_cells {
    read_liberty $kit_libs/$cell.lib
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# A cell that no library holds becomes a black box, which the count below
# judges. Any other warning means that the netlists do not fit together.
set text [captured {
    read_verilog $shard_netlist
    read_verilog $top_netlist
    set linked [link_design ctu_top]
}]
puts -nonewline $session_log $text
if {!$linked} { input_fault "ctu_top does not link" }
foreach line [split $text \n] {
    if {[string match Warning* $line] && ![string match "*Creating black box*" $line]} {
        input_fault "netlists: $line"
    }
}

foreach copy $shard_copies {
    set instance [get_cells -quiet $copy]
    if {$instance eq ""} { input_fault "the top netlist has no $copy" }
    if {[$instance is_leaf] || [get_property $instance ref_name] ne "ctu_shard"} {
        input_fault "$copy is not linked to the ctu_shard netlist"
    }
}

# A cell without a Liberty view is a fault, unless it connects to nothing
# (taps, fillers and decaps that the layout adds).
set physical_only 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    set connected 0
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} { incr connected }
    }
    $pins finish
    if {$connected} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    } else {
        incr physical_only
    }
}
note "leaf cells without timing view and without connection: $physical_only"
if {[llength $unlinked]} {
    input_fault "[llength $unlinked] cells have no Liberty view: [lrange $unlinked 0 9]"
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The top's SPEF covers the top nets up to each shard pin, and each copy
# reads the shard's SPEF below its own instance.
proc spef_design {file} {
    set stream [open $file]
    set design ""
    set divider /
    while {[gets $stream line] >= 0} {
        regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
        if {[string match {\*D_NET*} $line] || [string match {\*PORTS*} $line]} break
    }
    close $stream
    return [list $design $divider]
}

lassign [spef_design $top_spef] design top_divider
if {$design ne "ctu_top"} { input_fault "$top_spef is for $design, not ctu_top" }
lassign [spef_design $shard_spef] design shard_divider
if {$design ne "ctu_shard"} { input_fault "$shard_spef is for $design, not ctu_shard" }

proc read_parasitics {} {
    global top_spef shard_spef top_divider shard_divider shard_copies
    set warnings 0
    sta::set_path_divider $top_divider
    set text [captured {read_spef $top_spef}]
    incr warnings [regexp -all -line {^Warning} $text]
    sta::set_path_divider $shard_divider
    foreach copy $shard_copies {
        set text [captured {read_spef -path $copy $shard_spef}]
        incr warnings [regexp -all -line {^Warning} $text]
    }
    sta::set_path_divider /
    return $warnings
}

set spef_warnings [read_parasitics]
note "SPEF read warnings: $spef_warnings"

# A driver counts as unannotated only where its net has a load, since the
# extractor writes no net that has a driver alone.
set text [captured {report_parasitic_annotation -report_unannotated}]
set unannotated {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
    }
    if {$loads} { lappend unannotated $name }
}
note "unannotated drivers with loads: [llength $unannotated]"
foreach name [lrange $unannotated 0 19] { note "  $name" }
if {[llength $unannotated] > $unannotated_max} {
    input_fault "[llength $unannotated] loaded nets have no parasitics (at most $unannotated_max)"
}
if {$spef_warnings} {
    input_fault "$spef_warnings warnings while reading SPEF, which does not match its netlist"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Port delays count from the mean clock arrival, which the SDC's
# at_mean_arrival procedure measures on the propagated tree only after
# this flag.
set ::clock_tree_built 1
source $sdc

foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's set_load reaches a net's reduced model only when the SPEF is
# read again after it.
read_parasitics

set text [captured {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}]
puts $session_log $text
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
set unclocked 0
regexp {There (?:is|are) (\d+) register/latch pins? with no clock} $text -> unclocked
note "unconstrained endpoints: $unconstrained, unclocked register pins: $unclocked"
if {$unconstrained || $unclocked} {
    input_fault "$unconstrained unconstrained endpoints and $unclocked unclocked register pins in mode $mode"
}
if {[regexp -line {^(Warning|Error)} $text]} {
    input_fault "check_setup reports a fault, see $out_dir/session.log"
}

if {[info exists flat_session_only]} return

# --------------------------------------------------------------------------
# Full report
# --------------------------------------------------------------------------

sta::redirect_file_begin $out_dir/paths.rpt
puts "Flat timing of ctu_top, mode $mode, corner $corner"
puts "Top netlist $top_netlist, SPEF $top_spef"
puts "Shard netlist $shard_netlist, SPEF $shard_spef"
puts ""
report_tns -max
report_tns -min
report_wns -max
report_wns -min
puts ""
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set checks {}
set failing 0
foreach {check side} {setup max hold min} {
    set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set endpoints [sta::endpoint_count]
    set violating [sta::endpoint_violation_count $side]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    if {$worst_slack < 0} { set failing 1 }
    note [format "%-5s worst %9.1f ps  TNS %11.1f ps  %6d of %6d endpoints failing  %s (%s) -> %s (%s)" \
        $check $worst_slack $tns $violating $endpoints $start $start_clock $end $end_clock]
    lappend checks [format {"%s": {"worst_slack_ps": %.2f, "tns_ps": %.2f, "endpoints": %d, "violating": %d, "startpoint": %s, "startpoint_clock": %s, "endpoint": %s, "endpoint_clock": %s}} \
        $check $worst_slack $tns $endpoints $violating [json_string $start] [json_string $start_clock] [json_string $end] [json_string $end_clock]]
}

set stream [open $out_dir/summary.json w]
puts $stream "{\"mode\": [json_string $mode], \"corner\": [json_string $corner], \"unannotated\": [llength $unannotated], \"physical_only\": $physical_only,"
puts $stream " \"checks\": {[join $checks {, }]}}"
close $stream

close $session_log
exit $failing
