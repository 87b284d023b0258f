# ==========================================================================
# cts.tcl  Shard clock tree and post-tree timing repair
# ==========================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../checks.tcl
source [file dirname [info script]]/../clock_arrival.tcl
source [file dirname [info script]]/../scan_order.tcl

set build $::env(SHARD_BUILD)
set sdc   constraints/ctu_shard_func.sdc
set start [clock seconds]
read_db $build/place.odb

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session. The SRAM has a
# typical view only, which serves both corners under its own derate.
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [kit_liberty $corner] [list $sram_lib]] {
        read_liberty -corner $corner $lib
    }
}

read_sdc_strict $sdc
set_dont_use $kit_dont_use

set_kit_rc
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {corner side} {
    set scene [sta::find_scene $corner]
    return [format "%s %s  worst slack %7.1f  tns %9.1f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# --------------------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# before the flops. Their pins are taken off the clock and joined to the
# register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} { error "[$inst getName] is not clocked from clk" }
    $pin disconnect
    lappend sram_pins $pin
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The builder's dummy loads name an RVT inverter that it then fails to find
# in the database (CTS-0118), so they are left out. SLVT buffers take about
# a quarter off the insertion delay that the top has to match. On the
# placed shard of the last run, BUFx16f with clusters of 30 sinks within
# 40 um gave 340 ps of insertion and 61 ps between sinks, against 383 and
# 71 ps for BUFx12 with the builder's clusters.
set clock_buffer BUFx16f_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
    -balance_levels -dont_use_dummy_load
puts "tree built: [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------------------------
# Payload gates beside their trees
# --------------------------------------------------------------------------

# The builder puts each gated tree's first buffer at the centre of its
# flops and leaves the gate where placement put it, and the gate (ICGx1)
# drives the wire to that buffer alone. In run 20, 4 of the 16 gates stood
# 40 to 46 um from it, with 160 to 177 ps of slew on the estimate and 185
# to 265 ps routed, and their flops routed 40 to 55 ps later than the trim
# had balanced them on the estimate, which set the shard's spread (85 ps
# on the worst setup path). Each gate now stands at the centre of what it
# drives, beside that buffer, so its output wire is short and the long
# wire moves to its clock input, where a tree buffer drives it.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach term [$gclk getITerms] {
        if {![$term isInputSignal]} continue
        lassign [$term getAvgXY] found x y
        if {!$found} { error "[[$term getInst] getName] on [$gclk getName] has no shape" }
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "gate [$inst getName] drives nothing" }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    set distance [ord::dbu_to_microns [expr {abs($gate_x - $x) + abs($gate_y - $y)}]]
    if {$distance <= 10.0} continue
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width}] $y
    puts [format "gate %s moved %.1f um to the first buffer of %s" [$inst getName] $distance [$gclk getName]]
    incr gates_moved
}
puts "gates moved beside their trees: $gates_moved"

# --------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# --------------------------------------------------------------------------

# A leaf is a tree buffer's net that reaches scan flops directly. Each SRAM
# gets a buffer of its own beside its clock pin, fed from the net two levels
# above the nearest leaf, so it is clocked one level ahead of the flops.
# Hung straight on a tree net, two SRAM pins (25 fF each) and their wire
# slowed the leaves on that net by up to 200 ps.
set leaves  {}
set pending [list [[$block findBTerm clk] getNet]]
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
    if {$flops == 0 || [$net getName] eq "clk"} continue
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { lappend leaves [list [$term getInst] {*}[[$term getInst] getLocation]] }
    }
}
if {![llength $leaves]} { error "no register leaves found under clk" }

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach pin $sram_pins {
    lassign [$pin getAvgXY] found x y
    if {!$found} { error "[[$pin getInst] getName]/clk has no shape" }
    set nearest {}
    foreach leaf $leaves {
        lassign $leaf driver leaf_x leaf_y
        lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $driver]
    }
    set driver [lindex [lsort -integer -index 0 $nearest] 0 1]
    set feed   [[$driver findITerm A] getNet]

    # One level further up, because the SRAM's 50 ps hold on its data pins
    # would otherwise take a delay cell on every one of them.
    foreach term [$feed getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] eq $clock_buffer} {
            set feed [[[$term getInst] findITerm A] getNet]
        }
    }

    set net    [odb::dbNet_create $block clknet_sram_$index]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    $net setSigType CLOCK
    if {$x - [[[$pin getInst] getBBox] xMin] < [$buffer_master getWidth]} {
        set x [expr {$x - [$buffer_master getWidth]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "%-24s from %-28s beside %s" [[$pin getInst] getName] [$feed getName] [$driver getName]]
    incr index
}

# --------------------------------------------------------------------------
# Tall leaves split
# --------------------------------------------------------------------------

# Three write-buffer leaves came out 64 to 72 um tall with 23 to 27 flops
# (run 19), and their far flops saw 75 ps of clock slew at TT against 60.
# The trim keeps a leaf's pins together, so each leaf taller than 40 um is
# split here into bands of equal flop count, each band on its own buffer
# at its centre, fed from the leaf's own input. The SRAMs above hang on
# ungated leaves only, but the split takes the leaves behind the payload
# gates too: taking the ungated ones alone, as in run 20, left write-buffer
# entry leaves 65 to 80 um tall, with up to 101 ps of clock slew at TT on
# the global-route estimate.
set leaf_height 40.0
set split_leaves 0
set split_buffers 0
set split_drivers {}
set pending [list [[$block findBTerm clk] getNet]]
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
        } elseif {[string match ICG* $master]} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        } elseif {[string match SDFH* $master]} {
            incr flops
        }
    }
    set driver [$net getFirstOutput]
    if {$flops == 0 || $driver eq "NULL"} continue
    if {[[[$driver getInst] getMaster] getName] ne $clock_buffer} continue
    lappend split_drivers [$driver getInst]
}
foreach driver $split_drivers {
    set net [[$driver findITerm Y] getNet]
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {![string match SDFH* [[[$term getInst] getMaster] getName]]} { set sinks {}; break }
        lassign [$term getAvgXY] found x y
        lappend sinks [list [ord::dbu_to_microns $y] $x $term]
    }
    if {[llength $sinks] < 4} continue
    set sinks  [lsort -real -index 0 $sinks]
    set height [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
    if {$height <= $leaf_height} continue

    set bands [expr {int(ceil($height / $leaf_height))}]
    set size  [expr {int(ceil(double([llength $sinks]) / $bands))}]
    set feed  [[$driver findITerm A] getNet]
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $sinks [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        if {![llength $members]} continue
        set xs [lmap member $members { lindex $member 1 }]
        set ys [lmap member $members { ord::microns_to_dbu [lindex $member 0] }]
        set x  [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y  [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        if {$band == 0} {
            $driver setLocation $x $y
            continue
        }
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_band_$split_buffers]
        set band_net [odb::dbNet_create $block clknet_band_$split_buffers]
        $band_net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $band_net
        foreach member $members {
            set term [lindex $member 2]
            $term disconnect
            $term connect $band_net
        }
        incr split_buffers
    }
    incr split_leaves
}
puts "leaves over $leaf_height um split: $split_leaves, with $split_buffers buffers"

# --------------------------------------------------------------------------
# Trim of the branches
# --------------------------------------------------------------------------

# The builder moves each payload gate onto its trunk, among its own
# buffers. Legalized only after the trim, the gates were pushed up to 40 um
# away from the buffers stacked there, which made their 3,000 flops 50 ps
# late. The tree is therefore legalized first, and its cells stay fixed
# while the chains added below are legalized around them.
detailed_placement

# Long wires of the tree are buffered before the trim, so that the trim
# sees their buffers. Buffered after it, as up to run 23, two trunk nets
# took three buffers, and the flops' spread on the estimate grew from the
# trim's 16 ps between leaf means to 63 ps. The resizer's own length for
# BUFx16f is 135 um. On run 23's routed shard one level-3 buffer reached
# leaves 70 to 100 um away and those leaves came 100 ps after the gated
# write-buffer leaves, at SS and FF alike, so the router's detours on such
# wires decide the spread. At 40 um the tree's nets are short enough that
# their routes follow the estimate, and the flops at FF spread 42 ps on
# the global route of run 23's placement against 60 ps.
set clock_wire_um 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_um
detailed_placement
set tree_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $clock_buffer || [string match ICG* $master]} { lappend tree_cells $inst }
}

# Puts a chain of buffers in front of pins that share a net, and returns
# the input pin of the chain's first buffer. The first buffer is a clock
# buffer where it drives several pins, the rest are small delay buffers.
set delay_buffer BUFx2_ASAP7_75t_SL
set chain_index  0

# A chain stands at its branch's driver, and in run 23 the BUFx2 next to
# a lone flop 135 um away gave that flop's clock pin 139.9 ps of slew at
# TT, so a clock buffer also drives any wire of more than 10 um.
proc delay_chain {pins count x y} {
    global clock_buffer delay_buffer chain_index
    set block [ord::get_db_block]
    lassign [[$block findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set reach [expr {abs([ord::dbu_to_microns $pin_x] - $x) + abs([ord::dbu_to_microns $pin_y] - $y)}]
    for {set i 0} {$i < $count} {incr i} {
        set cell [expr {$i == 0 && ([llength $pins] > 1 || $reach > 10) ? $clock_buffer : $delay_buffer}]
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
            -buffer_name clkbuf_delay_$chain_index -net_name clknet_delay_$chain_index
        set buffer [[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput]
        set pins   [list [[$buffer getInst] getName]/A]
        incr chain_index
    }
    return $pins
}

# Branches of the tree, each as {input pins, flops, driver pin}. With
# level "gates" a branch is a payload gate with every flop behind it, and
# the flops outside the gates form one branch that is never delayed. With
# level "leaves" a branch is the flops on one net. SRAMs are left out: they
# are clocked a level ahead on purpose.
proc tree_branches {level} {
    set block   [ord::get_db_block]
    set root    [[$block findBTerm clk] getNet]
    set branches {}
    set ungated  {}
    set pending  [list [list $root {}]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net gate
        set flops {}
        set pins  {}
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} continue
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} continue
            if {[string match SDFH* $master]} {
                lappend flops [$inst getName]
                lappend pins  [$inst getName]/[[$term getMTerm] getName]
            } elseif {[string match ICG* $master]} {
                set inner [expr {$gate eq "" ? [llength $branches] : $gate}]
                # A gate's chain stands beside the gate, so that the wire
                # to the gate stays on the tree buffer that drives it.
                if {$gate eq "" && $level eq "gates"} {
                    lappend branches [list [list [$inst getName]/CLK] {} $term]
                }
                lappend pending [list [[$inst findITerm GCLK] getNet] $inner]
            } elseif {[$inst getFirstOutput] ne "NULL"} {
                lappend pending [list [[$inst getFirstOutput] getNet] $gate]
            }
        }
        if {![llength $flops]} continue
        if {$level eq "leaves"} {
            lappend branches [list $pins $flops [$net getFirstOutput]]
        } elseif {$gate eq ""} {
            lappend ungated {*}$flops
        } else {
            lset branches $gate 1 [concat [lindex $branches $gate 1] $flops]
        }
    }
    if {$level eq "gates"} { lappend branches [list {} $ungated {}] }
    return $branches
}

# Mean SS latency of each branch, in ps
proc branch_means {branches} {
    set latencies {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies] core_clk] {
        dict set latencies [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $scenes SS] * 1e12}]
    }
    return [lmap branch $branches {
        set times [lmap flop [lindex $branch 1] { dict get $latencies $flop }]
        expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }]
}

# The builder gives each payload gate a tree of its own, about 20 ps
# shallower than the ungated one, and leaves about 60 ps between leaves.
# Each gate that is early against the ungated flops by a buffer or more
# gets delay buffers at its input, and then each leaf net that is early
# against the latest leaf. Trimmed to the latest gate, the gates took the
# latest leaf 25 ps later, and the insertion delay with it.
# Counts are rounded down, so that no branch passes the latest one, and
# each pass learns the buffer's delay from the one before. A buffer moves a
# leaf by about 17 ps, and after the third pass the leaves' means stood
# within 20 ps, so a fourth pass is the last.
set_propagated_clock [all_clocks]
set trim_report {}
foreach level {gates leaves} {
    set buffer_delay 15.0
    set counts       {}
    set previous     {}
    set branches     [tree_branches $level]
    estimate_parasitics -placement
    for {set pass 0} {1} {incr pass} {
        set means  [branch_means $branches]
        set target [tcl::mathfunc::max {*}$means]
        if {$level eq "gates"} { set target [lindex $means end] }

        set steps {}
        foreach count $counts before $previous after $means {
            if {$count > 0} { lappend steps [expr {($after - $before) / $count}] }
        }
        if {[llength $steps]} { set buffer_delay [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}] }

        set counts {}
        set next   {}
        foreach branch $branches branch_mean $means {
            lassign $branch inputs flops place
            set count [expr {[llength $inputs] ? int(($target - $branch_mean) / $buffer_delay) : 0}]
            if {$count > 0} {
                lassign [$place getAvgXY] found x y
                set inputs [delay_chain $inputs $count [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                set place  [$block findITerm [lindex $inputs 0]]
            }
            lappend counts $count
            lappend next [list $inputs $flops $place]
        }
        set branches $next
        set added    [tcl::mathop::+ {*}$counts]
        lappend trim_report [format "trim %-6s pass %d  branches %3d  means %6.1f to %6.1f ps  buffer %4.1f ps  buffers added %4d" \
            $level $pass [llength $means] [tcl::mathfunc::min {*}$means] $target $buffer_delay $added]
        puts [lindex $trim_report end]
        if {$added == 0 || $pass == 3} break
        set previous $means
        estimate_parasitics -placement
    }
}

# --------------------------------------------------------------------------
# Tree repair and legalization
# --------------------------------------------------------------------------

# The SRAMs are fed a level ahead of the flops for their 50 ps hold on
# their data pins. After the trim that put them 60 ps ahead of the flops'
# mean, which the skew limit counts, so each SRAM's buffer gets delay
# buffers until the SRAM is within about 30 ps ahead.
set sram_offset 30.0
for {set pass 0} {$pass < 3} {incr pass} {
    set flop_times {}
    set sram_times {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies] core_clk] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set time [expr {[dict get $scenes SS] * 1e12}]
        if {[[$inst getMaster] isBlock]} {
            dict set sram_times [[[[$inst findITerm clk] getNet] getFirstOutput] getInst] $time
        } else {
            lappend flop_times $time
        }
    }
    set target [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times] - $sram_offset}]
    set added  0
    dict for {buffer time} $sram_times {
        set count [expr {int(($target - $time) / $buffer_delay + 0.5)}]
        if {$count <= 0} continue
        lassign [[$buffer findITerm A] getAvgXY] found x y
        delay_chain [list [$buffer getName]/A] $count [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
        incr added $count
    }
    lappend trim_report [format "trim srams  pass %d  srams %3d  %6.1f to %6.1f ps  target %6.1f ps  buffers added %4d" \
        $pass [dict size $sram_times] [tcl::mathfunc::min {*}[dict values $sram_times]] \
        [tcl::mathfunc::max {*}[dict values $sram_times]] $target $added]
    puts [lindex $trim_report end]
    if {$added == 0} break
    estimate_parasitics -placement
}

foreach inst $tree_cells { $inst setPlacementStatus FIRM }
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_um
detailed_placement

# --------------------------------------------------------------------------
# Scan chains in clock order
# --------------------------------------------------------------------------

set scan_report [::scan_order::restitch $build/cts_scan_chains.txt 4]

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
# the flops' scan pins.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -repair_tns 100
puts "setup repaired: [expr {[clock seconds] - $start}] s"

set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }

# Hold on port paths is repaired on the top's side, so that one abstract
# serves all four shard placements. Inside, a block's hold reads a few ps
# worse in flat timing than alone, hence the margin.
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to   [all_outputs]

# The kit's delay cells are barred with the fractional drives, but one of
# them does the work of several BUFx2 on a hold path, so hold repair may use
# them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 40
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

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Tree and timing reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
set report $build/cts_timing.rpt
set file [open $report w]

# Latency of every flop and SRAM clock pin, midway between early and late
set latencies [dict get [::clock_arrival::latencies] core_clk]
foreach corner {SS FF} {
    foreach group {flops SRAMs all} {
        set times {}
        dict for {pin corners} $latencies {
            set sram [string match fakeram* [[[$pin instance] cell] name]]
            if {$group eq "flops" && $sram || $group eq "SRAMs" && !$sram} continue
            lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $file [format "insertion %-2s %-5s  pins %5d  min %6.1f  max %6.1f  mean %6.1f  spread %5.1f ps" \
            $corner $group [llength $times] $low $high \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
    }
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $file [format "hold cells added: %d, %.1f um2 (%.2f%% of standard-cell area %.1f um2)" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
foreach line [concat $trim_report $scan_report] { puts $file $line }
puts $file "inside:     [corner_slack FF min]"
puts $file "inside:     [corner_slack SS min]"
unset_path_exceptions -hold -from [all_inputs -no_clocks]
unset_path_exceptions -hold -to   [all_outputs]
foreach {corner side} {SS max FF min SS min FF max} {
    puts $file "with ports: [corner_slack $corner $side]"
}
close $file

foreach {corner side} {SS max FF min} {
    set check [expr {$side eq "max" ? "-setup" : "-hold"}]
    report_clock_skew $check -scenes $corner -digits 1 >> $report
    report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_cts -out_file $build/cts_tree.rpt

puts [exec grep -E {^(insertion|hold cells|trim|scan chain|inside|with ports)} $report]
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

write_db $build/cts.odb
