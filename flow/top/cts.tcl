# ==========================================================================
# cts.tcl  Top clock tree, shard trunk and post-tree repair
# ==========================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/clock_arrival.tcl
source flow/scan_order.tcl
source flow/top/views.tcl

set start [clock seconds]
read_db $top_build/place.odb

set block [ord::get_db_block]
set sdc   constraints/ctu_top_func.sdc

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session. The shard has a
# view for each corner, the register file a typical view for both.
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

read_sdc_strict $sdc
set_dont_use $kit_dont_use

set_kit_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# Mean delay from a shard's clock pin to its flops at SS, from the shard's
# own clock report. The top's flops and SRAMs are balanced to the shard pin
# latency plus this.
set shard_insertion $::env(SHARD_INSERTION_PS)
if {![string is double -strict $shard_insertion] || $shard_insertion <= 0} {
    error "SHARD_INSERTION_PS is not a delay: '$shard_insertion'"
}
puts "shard insertion delay: $shard_insertion ps"

# --------------------------------------------------------------------------
# Measures
# --------------------------------------------------------------------------

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {corner side} {
    set scene [sta::find_scene $corner]
    return [format "%s %s  worst slack %7.1f  tns %9.1f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# Clock arrival at a pin at each corner in ps, midway between early and
# late, as the port budgets count it. The pin is on one clock.
proc pin_latency {pin} {
    sta::worst_slack_cmd max
    set vertex   [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict size $arrivals]} { error "no clock arrives at $pin" }
    return [dict map {corner time} [lindex $arrivals 1] { expr {$time * 1e12} }]
}

# Latency of each of the top's flops of one clock at one corner, in ps, by
# the flop's name as the database spells it
proc flop_latencies {clock corner} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners $corner] * 1e12}]
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# --------------------------------------------------------------------------
# Payload gates
# --------------------------------------------------------------------------

# Synthesis left a payload gate with its enable tied high. The timer passes
# no edge through such a gate, so its 40 flops went untimed, unbalanced and
# unconstrained. The gate never closes, so its flops move onto its clock
# input, and the gate and its tie go.
set open_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm ENA] getNet]
    set driver [$enable getFirstOutput]
    if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} continue
    set source [[$inst findITerm CLK] getNet]
    set gated  [[$inst findITerm GCLK] getNet]
    foreach term [$gated getITerms] {
        if {![$term isInputSignal]} continue
        $term disconnect
        $term connect $source
    }
    lappend open_gates [list [$inst getName] [$gated getName]]
    if {[llength [$enable getITerms]] == 2} {
        lappend open_gates [list [[$driver getInst] getName] [$enable getName]]
    }
}
foreach entry $open_gates {
    lassign $entry name net
    delete_instance [get_cells $name]
    delete_net [get_nets $net]
}
puts "gates that never close, removed with their ties: [llength $open_gates] cells"

# Payload gates whose flops lie along the strip over 200 um and more got
# leaf buffers up to 125 um from their flops, and those flops were the
# top's latest, up to 60 ps after its mean. Each gate whose flops span more
# than 150 um is cloned, one copy for every 60 um, and each copy stands
# beside its own flops on the same enable. Cloning every gate over 60 um
# (99 copies) halved the top's spread but cost 34 ps of setup at global
# route, so only the widest gates are split.
set clone_span 150.0
set clone_step 60.0
set clones 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [string match u_clock_reset* [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    set other 0
    foreach term [$gated getITerms] {
        if {![$term isInputSignal]} continue
        if {![regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} { set other 1; break }
        lappend sinks [list [ord::dbu_to_microns [lindex [[$term getInst] getLocation] 0]] $term]
    }
    if {$other || [llength $sinks] < 2} continue
    set sinks [lsort -real -index 0 $sinks]
    set low [lindex $sinks 0 0]
    if {[lindex $sinks end 0] - $low <= $clone_span} continue

    set groups {}
    foreach entry $sinks {
        dict lappend groups [expr {int(([lindex $entry 0] - $low) / $clone_step)}] [lindex $entry 1]
    }
    set index 0
    dict for {bin terms} $groups {
        set xs {}
        set ys {}
        foreach term $terms {
            lassign [[$term getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        if {$index == 0} {
            $inst setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block $master [$inst getName]_clone$index]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated getName]_clone$index]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach term $terms {
                $term disconnect
                $term connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr index
    }
}
puts "payload gate clones: $clones"

# A gate's enable has the cycle less the lead of the gate over its flops,
# which is the gate's own delay and its branch's tree. With the synthesised
# ICGx1 on branches of up to 195 flops, lane enables straight from the
# ports missed by 75 ps, so the gates of branches over 64 flops are sized
# up.
set payload_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] <= 64} continue
    $inst swapMaster $payload_gate
    incr sized
}
puts "payload gates sized up: $sized"

# --------------------------------------------------------------------------
# Shard gates, divider gate and SRAM clock pins off the tree
# --------------------------------------------------------------------------

# A shard's root gate is the clock gate whose output reaches the shard's
# clock pin. The gates are fed by a trunk of their own after the tree is
# built, so that the builder does not bury them in the top's tree.
set shard_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ctu_shard"} continue
    set pin  [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]/clk is not driven by a clock gate"
    }
    if {[llength [[$pin getNet] getITerms]] != 2} {
        error "[$gate getName] drives more than [$inst getName]/clk"
    }
    dict set shard_gates [$inst getName] $gate
}
if {[dict size $shard_gates] != 4} { error "found [dict size $shard_gates] shard root gates, not 4" }

# Each gate stands in the strip's top row, centred under its shard's pin,
# and drives the pin over a few microns of wire. The wrapper's ICGx2 gave
# the pin a slew of 130 ps at SS, so the gate is sized up to the kit's
# strongest gate of the same function.
set root_gate  [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {shard gate} $shard_gates {
    set pin [[$block findInst $shard] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    $gate swapMaster $root_gate
    set gate_x    [expr {$pin_x - [$root_gate getWidth] / 2}]
    set strip_top [[[$block findInst $shard] getBBox] yMin]
    $gate setLocation $gate_x [expr {$strip_top - $row_height}]
    [$gate findITerm CLK] disconnect
    puts [format "%-8s gate %-36s at %7.2f um" $shard [$gate getName] [ord::dbu_to_microns $gate_x]]
}

# The divider gate drives axi_clk, which the tree builder takes as a clock
# of its own and cannot time from clk. The gate is hung on the clock pin
# after the tree is built, and the AXI branch is delayed behind the gate.
# With both corners in one session, the timer gives a divided clock the
# slow corner's latency up to its divider at FF too, so a delay ahead of
# the gate would show some 100 ps of false hold misses there.
set divider_pins [get_property [get_clocks axi_clk] sources]
if {[llength $divider_pins] != 1} { error "axi_clk has [llength $divider_pins] sources, not 1" }
set divider_gate [sta::sta_to_db_inst [lindex [get_cells -of_objects $divider_pins] 0]]
if {![string match ICG* [[$divider_gate getMaster] getName]]} {
    error "axi_clk is not declared on a clock gate"
}
[$divider_gate findITerm CLK] disconnect
puts "divider gate: [$divider_gate getName]"

# Every branch's delay chain starts in the row above the clock pin.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [ord::dbu_to_microns [$port_box xCenter]]
set port_y   [ord::dbu_to_microns [expr {[[$block getCoreArea] yMin] + $row_height}]]

# The tree builder gives macros a tree of their own, which clocks them well
# before the flops. The register files' pins are taken off the clock and
# hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne $clock_net} continue
        $term disconnect
        lappend pins $term
    }
    if {[llength $pins] != 2} { error "[$inst getName] has [llength $pins] pins on clk, not 2" }
    dict set sram_pins [$inst getName] $pins
}
puts "SRAMs taken off the tree: [dict size $sram_pins]"

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The builder's dummy loads name an RVT inverter that it then fails to find
# in the database (CTS-0118), so they are left out. The builder puts the
# payload gates on a tree of their own and balances it against the ungated
# flops with delay buffers, but only to within about 100 ps, so the
# branches are trimmed below. Without that balancing the trim took half as
# many buffers again.
set clock_buffer  BUFx12_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $clock_buffer]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -dont_use_dummy_load
puts "tree built: [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# --------------------------------------------------------------------------

# A leaf is a net of the ungated tree that reaches flops directly. Each SRAM
# gets a buffer of its own beside its clock pins, fed from the net above the
# nearest leaf, so it sits at the level of the leaves. Gated nets are never
# followed, so an SRAM is never clocked through a payload gate.
set leaves  {}
set pending [list $clock_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $clock_buffer} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        } elseif {[string match SDFH* $master]} {
            incr flops
        }
    }
    if {$flops == 0 || $net eq $clock_net} continue
    set driver [[$net getFirstOutput] getInst]
    lappend leaves [list $driver {*}[$driver getLocation]]
}
if {![llength $leaves]} { error "no register leaves found under clk" }

set index 0
dict for {sram pins} $sram_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    if {!$found} { error "$sram has no clock pin shape" }
    set nearest {}
    foreach leaf $leaves {
        lassign $leaf driver leaf_x leaf_y
        lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $driver]
    }
    set driver [lindex [lsort -integer -index 0 $nearest] 0 1]
    set feed   [[$driver findITerm A] getNet]

    # The pins face the strip, so the buffer stands just outside the SRAM.
    set box [[[lindex $pins 0] getInst] getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - [$buffer_master getWidth]}]
    } else {
        set x [$box xMax]
    }
    set net    [odb::dbNet_create $block clknet_sram_$index]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    puts [format "%-28s from %-28s beside %s" $sram [$feed getName] [$driver getName]]
    incr index
}

# --------------------------------------------------------------------------
# Trim of the top's branches
# --------------------------------------------------------------------------

# Long wires of the tree are buffered before the trim, so that the trim
# sees their buffers. Buffered after it, as up to run 19, the strip's
# trunk took three buffers in two nets, and on run 19's placement the
# flops' spread at SS on the estimate came to 77.9 ps against the trim's
# 17 ps between branch means. Buffered before it, the spread was 50.7 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Puts a chain of buffers in front of pins that share a net, and returns
# the input pin of the chain's first buffer. The count is in delays of a
# small buffer. Without a master named, the buffer next to the pins is a
# clock buffer where it drives several pins or a wire of more than 10 um,
# and the rest of the count is made of the kit's delay cells. The command
# adds a number to the names that it is given.
set delay_buffer BUFx2_ASAP7_75t_L
set chain_index  0

# On run 19's routed top the chains' 1,214 BUFx2, which toggle in front
# of the closed payload gates, drew 1.94 mW at TT, against 8.18 mW for the
# whole top in the idle run. Alone in a chain at SS, HB2, HB3 and HB4 give
# 1.9, 2.9 and 3.9 times the delay of a BUFx2 for 0.58, 0.67 and 0.76
# times its power at TT, and their output slew stays under 30 ps. Each is
# counted as the next whole number of BUFx2, so that a chain falls short
# rather than passes its target. On run 19's placement the chains then
# held 342 BUFx2 and 248 delay cells against 1,016 BUFx2, and the ungated
# tree drew 4.60 mW against 5.33 mW.
set delay_cells [list 4 HB4xp67_ASAP7_75t_L 3 HB3xp67_ASAP7_75t_L 2 HB2xp67_ASAP7_75t_L 1 $delay_buffer]
proc delay_masters {count} {
    global delay_cells
    set masters {}
    foreach {units master} $delay_cells {
        while {$count >= $units} {
            lappend masters $master
            incr count -$units
        }
    }
    return $masters
}

proc delay_chain {pins count x y {master ""}} {
    global clock_buffer chain_index
    set block [ord::get_db_block]
    lassign [[$block findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set reach [expr {abs([ord::dbu_to_microns $pin_x] - $x) + abs([ord::dbu_to_microns $pin_y] - $y)}]
    if {$master ne ""} {
        set masters [lrepeat $count $master]
    } else {
        set masters {}
        if {$count > 0 && ([llength $pins] > 1 || $reach > 10)} {
            lappend masters $clock_buffer
            incr count -1
        }
        lappend masters {*}[delay_masters $count]
    }
    foreach cell $masters {
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
            -buffer_name clkbuf_delay_$chain_index -net_name clknet_delay_$chain_index
        set buffer [[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput]
        set pins   [list [[$buffer getInst] getName]/A]
        incr chain_index
    }
    return $pins
}

# Flops under a net, through buffers and further gates
proc flops_below {net} {
    set found   {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} continue
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend found [$inst getName]
            } elseif {[$inst getFirstOutput] ne "NULL"} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $found
}

# A branch is a payload gate with every flop behind it, the flops on one
# leaf net, or one SRAM's clock pins. Each is delayed at its own input.
# The walk passes the tree's buffers and those on its long wires.
# A leaf net that reaches flops alone is delayed at its buffer's input, so
# that the buffer goes on driving its flops. A chain at the flops' pins
# needs a clock buffer of its own next to them, and on run 19's placement
# the 82 such buffers drew 0.97 mW at TT when idle.
set branches {}
set pending  [list $clock_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops  {}
    set names  {}
    set srams  {}
    set others 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        set pin    [$inst getName]/[[$term getMTerm] getName]
        if {[string match BUF* $master]} {
            lappend pending [[$inst findITerm Y] getNet]
            incr others
        } elseif {[string match SDFH* $master]} {
            lappend flops $pin
            lappend names [$inst getName]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend srams $pin
            incr others
        } elseif {[string match ICG* $master]} {
            lappend branches [list [list $pin] [flops_below [[$inst findITerm GCLK] getNet]] {} $term]
            incr others
        } else {
            error "$pin is on the clock tree and is no buffer, flop, gate or SRAM"
        }
    }
    set driver [$net getFirstOutput]
    if {[llength $flops] && !$others && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        lappend branches [list [list [[$driver getInst] getName]/A] $names {} $input]
    } elseif {[llength $flops]} {
        lappend branches [list $flops $names {} $driver]
    }
    if {[llength $srams]} {
        lappend branches [list $srams {} $srams [$net getFirstOutput]]
    }
}

# Mean latency of each branch at SS, in ps, or an empty string for a
# branch that reaches no core_clk flop
proc branch_means {branches} {
    set latencies [flop_latencies core_clk SS]
    return [lmap branch $branches {
        lassign $branch inputs flops srams
        set times [lmap flop $flops {
            if {![dict exists $latencies $flop]} continue
            dict get $latencies $flop
        }]
        foreach pin $srams { lappend times [dict get [pin_latency $pin] SS] }
        expr {[llength $times] ? [mean $times] : ""}
    }]
}

# Each branch below the latest one gets delay buffers until it is within
# one buffer of it. The count is rounded down: rounded to the nearest, a
# branch could pass the latest one by half a buffer, and the next pass
# then trimmed every other branch to it, so the latest crept up by about
# 10 ps a pass. Each pass learns the buffer's delay from the one before.
# Against the routed shard's views the passes added 652, 107, 78, 60 and 5
# buffers, so up to eight passes were allowed. With delay cells, on run
# 19's placement, the last pass that added none was the eighth, so twelve
# are allowed.
set buffer_delay 20.0
set report       {}
set counts       {}
set previous     {}
estimate_parasitics -placement
for {set pass 0} {1} {incr pass} {
    set means  [branch_means $branches]
    set known  [lsearch -all -inline -not -exact $means ""]
    set latest [tcl::mathfunc::max {*}$known]

    # A chain of delay cells can take its branch a few ps past the latest
    # one. With a target that followed the latest branch, a trial on run
    # 19's placement crept from 477.6 to 487.3 ps and still added buffers
    # after 12 passes, so the target is the first pass's latest branch.
    if {$pass == 0} { set target $latest }

    set steps {}
    foreach count $counts before $previous after $means {
        if {$count > 0} { lappend steps [expr {($after - $before) / $count}] }
    }
    if {[llength $steps]} { set buffer_delay [mean $steps] }

    set counts {}
    set next   {}
    foreach branch $branches branch_mean $means {
        lassign $branch inputs flops srams place
        set count [expr {$branch_mean eq "" ? 0 : int(($target - $branch_mean) / $buffer_delay)}]
        if {$count > 0} {
            lassign [$place getAvgXY] found x y
            set inputs [delay_chain $inputs $count [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            set place  [$block findITerm [lindex $inputs 0]]
        }
        lappend counts $count
        lappend next [list $inputs $flops $srams $place]
    }
    set branches $next
    set added    [tcl::mathop::+ {*}$counts]
    lappend report [format "trim pass %d  branches %3d  means %6.1f to %6.1f ps  target %6.1f ps  buffer %4.1f ps  buffers added %4d" \
        $pass [llength $known] [tcl::mathfunc::min {*}$known] $latest $target $buffer_delay $added]
    puts [lindex $report end]
    if {$added == 0} break
    if {$pass == 11} { error "branches not trimmed in 12 passes" }
    set previous $means
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Shard trunk
# --------------------------------------------------------------------------

# The trunk leaves the clock pin in one buffer, enters the strip in
# another, and splits east and west. Each side's buffer stands midway
# between its two shard gates, and the strip's buffer midway between the
# sides, so the four gates sit at equal wire lengths from the pin. The
# trunk's long wires take the kit's larger buffers, which gave the shard
# pins 30 ps less latency than BUFx12.
set gates {}
dict for {shard gate} $shard_gates {
    [$gate findITerm CLK] connect $clock_net
    lappend gates [list [ord::dbu_to_microns [lindex [$gate getLocation] 0]] [$gate getName]/CLK]
}
estimate_parasitics -placement

set gates     [lsort -real -index 0 $gates]
set gate_pins [lmap entry $gates { lindex $entry 1 }]
set gate_y    [ord::dbu_to_microns [lindex [[lindex [dict values $shard_gates] 0] getLocation] 1]]
set trunk_y   [expr {$gate_y - 2 * [ord::dbu_to_microns $row_height]}]
set west_x    [expr {([lindex $gates 0 0] + [lindex $gates 1 0]) / 2}]
set east_x    [expr {([lindex $gates 2 0] + [lindex $gates 3 0]) / 2}]
set root_x    [expr {($west_x + $east_x) / 2}]

set shard_root [delay_chain $gate_pins 1 $root_x $trunk_y BUFx24_ASAP7_75t_L]
delay_chain [lrange $gate_pins 0 1] 1 $west_x $trunk_y BUFx16f_ASAP7_75t_L
delay_chain [lrange $gate_pins 2 3] 1 $east_x $trunk_y BUFx16f_ASAP7_75t_L
set shard_root [delay_chain $shard_root 1 $port_x $port_y BUFx16f_ASAP7_75t_L]

# --------------------------------------------------------------------------
# Balance of the branches at the clock pin
# --------------------------------------------------------------------------

# The divider gate stands at the root, in the row above the clock pin. The
# tree builder moves it to its AXI flops, 85 um away, where its clock pin
# loaded the pin's net with 16 fF of wire and made every branch 55 ps late.
$divider_gate setLocation [ord::microns_to_dbu $port_x] [ord::microns_to_dbu $port_y]
[$divider_gate findITerm CLK] connect $clock_net

set axi_root [lmap term [[[$divider_gate findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    string cat [[$term getInst] getName]/[[$term getMTerm] getName]
}]
set top_root [lmap term [$clock_net getITerms] {
    set pin [[$term getInst] getName]/[[$term getMTerm] getName]
    if {$pin in [concat $shard_root [list [$divider_gate getName]/CLK]]} continue
    set pin
}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean shard pin latency at SS, in ps
proc shard_pin_latency {} {
    global shard_gates
    return [mean [lmap shard [dict keys $shard_gates] { dict get [pin_latency $shard/clk] SS }]]
}

# The top's tree gets a root buffer at the clock pin too, so that the pin
# drives three short stubs and a chain added to one branch barely moves the
# others. Before this, the first chains moved the other branches by 40 ps.
set top_root [delay_chain $top_root 1 $port_x $port_y $clock_buffer]

# The top's flops and SRAMs must see their edge when the shard's flops do,
# at the shard pin latency plus the shard's insertion delay, and the AXI
# flops with the top's core_clk flops. Each branch that is early against
# the latest one by a buffer or more gets delay buffers at its root. As in
# the trim, counts are rounded down, so that no branch passes the latest
# one, and each branch learns its own buffer delay from its last step. A
# chain ahead of a clock buffer, as in the AXI branch, adds a few ps more
# than the trim's chains, so the first guess is a quarter over theirs.
set roots  [dict create top $top_root shards $shard_root axi $axi_root]
set delays [dict create top [expr {1.25 * $buffer_delay}] shards [expr {1.25 * $buffer_delay}] axi [expr {1.25 * $buffer_delay}]]
set counts {}
estimate_parasitics -placement
for {set step 0} {1} {incr step} {
    set pin_latency [shard_pin_latency]
    set latencies   [dict create \
        top    [mean [dict values [flop_latencies core_clk SS]]] \
        shards [expr {$pin_latency + $shard_insertion}] \
        axi    [mean [dict values [flop_latencies axi_clk SS]]]]
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    lappend report [format "balance step %d  shard pins %6.1f  shard flops %6.1f  top flops %6.1f  AXI flops %6.1f ps" \
        $step $pin_latency [dict get $latencies shards] [dict get $latencies top] [dict get $latencies axi]]
    puts [lindex $report end]

    dict for {branch count} $counts {
        set delay [expr {([dict get $latencies $branch] - [dict get $previous $branch]) / $count}]
        if {$delay > 0} { dict set delays $branch $delay }
    }
    set counts {}
    dict for {branch latency} $latencies {
        set count [expr {int(($latest - $latency) / [dict get $delays $branch])}]
        if {$count > 0} { dict set counts $branch $count }
    }
    if {![dict size $counts]} break
    if {$step == 6} { error "clock branches not balanced in 6 steps" }

    dict for {branch count} $counts {
        dict set roots $branch [delay_chain [dict get $roots $branch] $count $port_x $port_y]
    }
    set previous $latencies
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Tree repair and legalization
# --------------------------------------------------------------------------

repair_clock_nets
detailed_placement
puts "tree balanced: [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------------------------
# Scan chains in clock order
# --------------------------------------------------------------------------

# The chains grow from about 2 to about 6 um a hop. The top's own chains
# are those whose scan input reaches a top flop, and the other scan inputs
# pass to the shards.
lappend report {*}[::scan_order::restitch $top_build/cts_scan_chains.txt 4]

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# Port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $sdc

estimate_parasitics -placement
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold  -scenes FF -digits 1
puts "before repair: [corner_slack SS max]"
puts "before repair: [corner_slack FF min]"

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------

# As in placement, scan_en and test_mode are freed so that repair reaches
# the flops' scan pins and the shift paths get their hold buffers. Their
# own paths carry no timing, since every mode holds them constant.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

repair_design
repair_timing -setup -repair_tns 100
puts "setup repaired: [expr {[clock seconds] - $start}] s"

set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }

# Hold on the shards' port paths is repaired here, on the top's side, so
# that one shard abstract serves all four placements. The kit's delay cells
# are barred with the fractional drives, but one of them does the work of
# several BUFx2 on a hold path, so hold repair may use the two smallest.
# With HB4 it put 250 ps at SS on lane inputs that needed 30 at FF, and
# broke their setup.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 6 -max_buffer_percent 40
set_dont_use $kit_dont_use
puts "hold repaired: [expr {[clock seconds] - $start}] s"

set hold_cells 0
set hold_area  0.0
foreach inst [$block getInsts] {
    if {[dict exists $before_hold [$inst getName]]} continue
    incr hold_cells
    set master    [$inst getMaster]
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

unset_path_exceptions -from [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Tree and timing reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $top_build/cts_timing.rpt
set file [open $report_file w]

foreach line $report { puts $file $line }

# Top flops of each clock
foreach clock {core_clk axi_clk} {
    foreach corner {SS FF} {
        set times [dict values [flop_latencies $clock $corner]]
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        puts $file [format "insertion %-2s %-8s flops  pins %5d  min %6.1f  max %6.1f  mean %6.1f  spread %5.1f ps" \
            $corner $clock [llength $times] $low $high [mean $times] [expr {$high - $low}]]
    }
}

# Every SRAM clock pin
foreach corner {SS FF} {
    dict for {sram pins} $sram_pins {
        foreach pin $pins {
            set name $sram/[[$pin getMTerm] getName]
            puts $file [format "insertion %-2s SRAM  %-40s %6.1f ps" $corner $name [dict get [pin_latency $name] $corner]]
        }
    }
}

# Each shard's gate and pin, and its flops at the pin latency plus the
# shard's own insertion delay (SS only, as the shard reports it)
foreach corner {SS FF} {
    dict for {shard gate} $shard_gates {
        set at_gate [dict get [pin_latency [$gate getName]/CLK] $corner]
        set at_pin  [dict get [pin_latency $shard/clk] $corner]
        set line [format "insertion %-2s shard %-8s gate %6.1f  pin %6.1f ps" $corner $shard $at_gate $at_pin]
        if {$corner eq "SS"} {
            append line [format "  flops about %6.1f ps" [expr {$at_pin + $shard_insertion}]]
        }
        puts $file $line
    }
}

# Each gated branch: the gate's clock pin and the flops behind it
set branch_file [open $top_build/cts_branches.rpt w]
puts $branch_file [format "%-2s  %-44s %7s %6s %7s %7s %7s" corner gate "gate ps" flops "min ps" "max ps" "mean ps"]
foreach corner {SS FF} {
    set latencies [dict merge [flop_latencies core_clk $corner] [flop_latencies axi_clk $corner]]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set times [lmap flop [flops_below [[$inst findITerm GCLK] getNet]] {
            if {![dict exists $latencies $flop]} continue
            dict get $latencies $flop
        }]
        if {![llength $times]} continue
        puts $branch_file [format "%-6s  %-44s %7.1f %6d %7.1f %7.1f %7.1f" $corner [$inst getName] \
            [dict get [pin_latency [$inst getName]/CLK] $corner] [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
}
close $branch_file

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $file [format "hold cells added: %d, %.1f um2 (%.2f%% of standard-cell area %.1f um2)" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
foreach {corner side} {SS max FF min SS min FF max} {
    puts $file "slack: [corner_slack $corner $side]"
}
close $file

foreach {corner side} {SS max FF min} {
    set check [expr {$side eq "max" ? "-setup" : "-hold"}]
    report_clock_skew $check -scenes $corner -digits 1 >> $report_file
    report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 >> $report_file
}

# Worst hold paths into and out of the shards
set shard_cells [get_cells [dict keys $shard_gates]]
set shard_in    [get_pins -of_objects $shard_cells -filter "direction == input"]
set shard_out   [get_pins -of_objects $shard_cells -filter "direction == output"]
report_checks -path_delay min -scenes FF -to   $shard_in  -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -scenes FF -from $shard_out -fields {fanout cap slew} -digits 1 >> $report_file

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
report_cts -out_file $top_build/cts_tree.rpt

puts [exec grep -E {^(trim|balance|insertion|hold cells|slack)} $report_file]
puts "cts stage: [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------------------------
# Stage checks
# --------------------------------------------------------------------------

check_constrained
check_macros
global_connect
check_supplies

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------

write_db $top_build/cts.odb
