# ==========================================================================
# eco.tcl  Top post-route repair on extracted wires
# ==========================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/top/views.tcl

set start [clock seconds]
read_db $top_build/route.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Corners and constraints
# --------------------------------------------------------------------------

set shard_lib_ff $::env(SHARD_LIB_FF)
if {![file exists $shard_lib_ff]} { error "missing macro view $shard_lib_ff" }
set regfile_lib [lindex $top_macro_libs 1]

suppress_message STA 1212
define_corners SS FF
foreach {corner shard_lib} [list SS $::env(SHARD_LIB) FF $shard_lib_ff] {
    foreach lib [concat [kit_liberty $corner] [list $shard_lib $regfile_lib]] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc_strict constraints/ctu_top_func.sdc
set_dont_use $kit_dont_use
set_kit_rc

# --------------------------------------------------------------------------
# Parasitics of the routed wires
# --------------------------------------------------------------------------

# The wires are extracted in a session of their own, since extraction
# drops the router's patches from the database. Each corner reads the SPEF
# on its own, as one read leaves the fast corner's hold some picoseconds off.
foreach corner {SS FF} {
    read_spef -corner $corner $top_build/route.spef
}

proc eco_summary {label} {
    set line $label
    foreach {corner side} {SS max FF min} {
        set scene [sta::find_scene $corner]
        append line [format "  %s %s %7.1f ps (tns %8.1f)" $corner $side \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    append line "  slew violations [sta::max_slew_violation_count]"
    puts $line
    return $line
}
set summary [list [eco_summary "routed:"]]

# --------------------------------------------------------------------------
# State before the edits
# --------------------------------------------------------------------------

set before_inst [dict create]
foreach inst [$block getInsts] {
    dict set before_inst [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# A port that switches meets a buffer or an inverter and nothing else, so
# its delay does not hang on the load outside. Placement added none, and
# repair left logic on 31 ports. The clock port feeds the tree, and
# test_mode and scan_en are constant in every mode.
set port_buffer BUFx2_ASAP7_75t_R
set port_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || $name in {clk test_mode scan_en} || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0} continue
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {$buffered} continue

    # The port moves to a new net, and the buffer joins it to the old one.
    # The new net takes the old one's name, which the netlist writer gives
    # to the port.
    incr port_buffers
    set bare   [string map {"\\" "" "[" "_" "]" ""} $name]
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$bare"]
    set port_net_name [$net getName]
    $net rename "port_net_$bare"
    set outer  [odb::dbNet_create $block $port_net_name]
    $bterm disconnect
    $bterm connect $outer
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
puts "port buffers: $port_buffers"

# Nets that repair adds or changes get placement estimates. Without them
# the resizer fell back on the wire-load model (EST-0027), which gives no
# wire at all, and in run 19 a BUFx2 that it added drove 165 um of enable
# net with 487 ps of slew after routing. The estimates are made after the
# port buffers, whose new nets the extracted wires do not hold, and the
# extracted wires are then read over them.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $top_build/route.spef
}

# --------------------------------------------------------------------------
# Slew, setup and hold repair
# --------------------------------------------------------------------------

# The port buffers stay, so setup repair removes no buffer. Slew and load
# keep a margin, as in the shard, since new nets are sized on estimated
# wires and the full reroute moves the others (run 16: 68 pins over the
# limit at SS after it).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_buffer_removal
lappend summary [eco_summary "setup repaired:"]

# As at the clock tree, hold repair may use the two smallest delay cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $kit_dont_use
lappend summary [eco_summary "hold repaired:"]

# --------------------------------------------------------------------------
# Hold into the shards
# --------------------------------------------------------------------------

# Flat timing with each copy's SPEF reads hold at the shard inputs up to
# 28 ps worse than the shard's timing model does (run 17: -20.3 ps flat at
# FF from shard_req_data[479] into u_shard2), and repair left scan_in ports
# into u_shard3 short (RSZ-0064). Each shard input under the margin at FF
# gets one delay cell a round in front of its pin, as long as its setup
# slack at SS keeps room for the cell. The new nets are estimated at once,
# since a net without parasitics reads no wire at all.
set pad_cell         HB1xp67_ASAP7_75t_R
set pad_hold_margin  40
set pad_setup_room   80
set pad_cell_room    40
set shard_inputs [get_pins -of_objects [get_cells u_shard*] -filter "direction == input"]
set pad_index 0
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> number] && $number >= $pad_index} { set pad_index [expr {$number + 1}] }
}
set pads 0
for {set round 1} {$round <= 3} {incr round} {
    # A search frees the path ends of the one before it, so the endpoints
    # are collected first.
    set short {}
    foreach path_end [find_timing_paths -path_delay min -to $shard_inputs -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max $pad_hold_margin -sort_by_slack] {
        lappend short [get_full_name [get_property $path_end endpoint]]
    }

    # Repair also leaves a few of the top's own endpoints short where its
    # buffer would break setup (RSZ-0064, run 19: u_host_lane.hold_data[78]
    # at -7.0 ps), and one delay cell in front of the pin covers them.
    # Such a pin needs room for the cell's own delay only.
    set rooms {}
    foreach pin $short { dict set rooms $pin $pad_setup_room }
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 \
                          -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set endpoint [get_property $path_end endpoint]
        if {[get_property $endpoint is_port]} continue
        set pin [get_full_name $endpoint]
        if {![dict exists $rooms $pin]} { dict set rooms $pin $pad_cell_room }
    }
    set pins {}
    dict for {pin room} $rooms {
        set setup [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] 0]
        if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < $room} continue
        lappend pins $pin
    }
    if {![llength $pins]} break
    # The command adds a number to the names that it is given, so each
    # cell is renamed holdN, as hold repair names its cells.
    foreach pin $pins {
        lassign [[$block findITerm $pin] getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [expr {[ord::dbu_to_microns $y] - 1.0}]
        insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] -location [list $x $y] \
            -buffer_name hold_pad -net_name hold_pad_net
        set pad [[[$block findITerm $pin] getNet] getFirstOutput]
        if {$pad eq "NULL" || [[[$pad getInst] getMaster] getName] ne $pad_cell} { error "no delay cell in front of $pin" }
        [$pad getInst] rename hold$pad_index
        incr pad_index
        est::estimate_parasitic_net [get_nets -of_objects [get_pins $pin]]
        est::estimate_parasitic_net [get_nets -of_objects [get_pins hold[expr {$pad_index - 1}]/A]]
    }
    incr pads [llength $pins]
    lappend summary [eco_summary "shard inputs padded, round $round, [llength $pins] cells:"]
}
puts "shard input delay cells: $pads"

# --------------------------------------------------------------------------
# Legalisation of new and resized cells
# --------------------------------------------------------------------------

# Cells that kept their master and place are locked, so that only new and
# resized cells move.
# A lane port register that repair resized grows over its locked
# neighbours (DPL-0033 in one run), so it is legalised with the new cells
# and fixed again afterwards.
set held {}
set refixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_inst $name]} continue
    lassign [dict get $before_inst $name] location master status
    set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
    if {$same && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } elseif {!$same && $status eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend refixed $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $refixed { $inst setPlacementStatus FIRM }
puts "resized port registers legalised: [llength $refixed]"
check_placement -verbose

# --------------------------------------------------------------------------
# Routing again
# --------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_inst $name]} {
        incr changed
        continue
    }
    lassign [dict get $before_inst $name] location master status
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} { incr changed }
}
puts "changed cells: $changed"
global_route -end_incremental -congestion_report_file $top_build/eco_congestion.rpt

# Routing only the changed nets again stopped on a pin of an unchanged
# cell beside a new one (DRT-1231), and with the nets of such neighbours
# added its first pass over the die took 25 minutes. Every signal wire is
# therefore routed again from the guides, which keep the routed topology.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $top_build/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
puts "route violations: [drt::detailed_route_num_drvs]"

check_antennas -report_file $top_build/eco_antennas.rpt
if {![design_is_routed]} { error "nets are left unrouted" }

# --------------------------------------------------------------------------
# Port net names
# --------------------------------------------------------------------------

# The netlist writer names a port's net after the port, so the net on each
# port must carry the port's name, or the written netlist joins the port to
# the wrong side of its buffer.
set renamed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $port} continue
    set net_name [$net getName]
    set other [$block findNet $port]
    if {$other ne "NULL"} { $other rename "port_rename_$renamed" }
    $net rename $port
    if {$other ne "NULL"} { $other rename $net_name }
    incr renamed
}
puts "port nets renamed: $renamed"

# --------------------------------------------------------------------------
# Report and checkpoint
# --------------------------------------------------------------------------

set file [open $top_build/eco.rpt w]
puts $file "port buffers $port_buffers"
puts $file "changed cells $changed"
foreach line $summary { puts $file $line }
close $file

write_db $top_build/eco.odb
puts "eco stage: [expr {[clock seconds] - $start}] s"
