# ==========================================================================
# place.tcl  Top placement, scan chains and placed timing
# ==========================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/top/views.tcl
open_top_stage clock_gates

set block [ord::get_db_block]

# Repair must also see the shift paths, so scan_en and test_mode stay free
# here and only sign-off's modes hold them constant.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Both are constant in every sign-off mode, so their own paths to the flop
# and gate test pins carry no timing here.
set_false_path -from [get_ports {scan_en test_mode}]

set_routing_layers -signal M2-M7 -clock M2-M7

# --------------------------------------------------------------------------
# Strip
# --------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_x0  [ord::dbu_to_microns [$core xMin]]
set core_y0  [ord::dbu_to_microns [$core yMin]]
set core_x1  [ord::dbu_to_microns [$core xMax]]
set strip_y1 [ord::dbu_to_microns [[[$block findInst u_shard0] getBBox] yMin]]
set strip_h  [expr {$strip_y1 - $core_y0}]

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

# Registers keep their RTL path, so each one is given its unit by name:
# a lane end (net or host), the strip under one shard, or the middle. The
# result queues are indexed by lane first, the request queues, stations and
# launch registers by shard.
proc register_unit {name} {
    set name [string map {"\\" ""} $name]
    switch -regexp -matchvar part -- $name {
        {^u_(net|host)_(lane|rob)\.}                  { return [lindex $part 1] }
        {^u_result_xbar\.(queue|last_grant|grant)\w*\[(\d)\]} {
            return [expr {[lindex $part 2] == 0 ? "net" : "host"}] }
        {^u_result_xbar\.\w+\[(\d)\]}                 { return shard[lindex $part 1] }
        {^u_request_xbar\.shard_req_data\[(\d+)\]}    { return shard[expr {[lindex $part 1] / 195}] }
        {^u_request_xbar\.\w+\[(\d)\]}                { return shard[lindex $part 1] }
        {^u_clock_reset\.u_shard_gate(\d)\.}          { return shard[lindex $part 1] }
        {^u_clock_reset\.release_count\[(\d+)\]}      { return shard[expr {[lindex $part 1] / 3}] }
        {^u_clock_reset\.(shard|busy|sweep)_\w+\[(\d)\]} { return shard[lindex $part 2] }
    }
    return middle
}

# Logic between registers joins the unit of the nearest register, found by
# a breadth-first walk that skips clock, reset and other wide nets.
set unit_of {}
set front   {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set unit [register_unit [$inst getName]]
    dict set unit_of [$inst getName] $unit
    lappend front $inst
}

while {[llength $front]} {
    set next {}
    foreach inst $front {
        set unit [dict get $unit_of [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {[dict exists $unit_of $name]} continue
                set master [$neighbour getMaster]
                if {[$master isBlock] || [$master getType] ne "CORE"} continue
                dict set unit_of $name $unit
                lappend next $neighbour
            }
        }
    }
    set front $next
}

set unit_area {}
dict for {name unit} $unit_of {
    set master [[$block findInst $name] getMaster]
    dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight]}]
}

# Units are grouped for the density report only. Exclusive fences at the
# lane ends forced legalisation moves of up to 100 um and cost 2.6 ns of
# slack in the first trial, so the lanes follow their pins and SRAMs.

# --------------------------------------------------------------------------
# Global placement before the pins
# --------------------------------------------------------------------------

global_placement -skip_io -density 0.6 -pad_left 1 -pad_right 1

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Four chains split the strip from west to east. Each runs in 10 um
# columns, up one column and down the next. The chains invert, since SDFH
# has only QN. A synchronizer's first stage never ends a chain.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / 10.0)}]
    set rise   [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $column $rise $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / 4.0))}]

set ports {}
foreach bterm [$block getBTerms] { dict set ports [string map {"\\" ""} [$bterm getName]] $bterm }

set chain_report [open $top_build/scan_chains.txt w]
for {set chain 0} {$chain < 4} {incr chain} {
    set members [lmap entry [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
        lindex $entry 2
    }]
    if {[string match *_sync.capture* [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set source [[dict get $ports "scan_in\[$chain\]"] getNet]
    foreach flop $members {
        [$flop findITerm SI] connect $source
        set source [[$flop findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
            [$flop findITerm QN] connect $source
        }
        puts $chain_report "$chain [$flop getName]"
    }

    # The scan output leaves its constant driver and takes the chain's end.
    # A constant net that drives nothing else then goes.
    set port [dict get $ports "scan_out\[$chain\]"]
    set old  [$port getNet]
    $port disconnect
    $port connect $source
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
        foreach iterm [$old getITerms] { $iterm disconnect }
        odb::dbNet_destroy $old
    }
}
close $chain_report

# Drivers left without a load after the move go.
foreach inst [$block getInsts] {
    if {![regexp {^(TIEHI|TIELO|BUFx2)} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

# --------------------------------------------------------------------------
# Pins and final global placement
# --------------------------------------------------------------------------

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

# --------------------------------------------------------------------------
# Lane port registers beside their pins
# --------------------------------------------------------------------------

# Each request input meets one port register, which stands fixed in the
# row of its pin at the die edge. Left to timing-driven placement, the net
# lane's registers followed their hash logic up to 280 um in, and the wire
# took most of the 375 ps input budget. The register is found from the
# pin through at most two gates (the load-enable select).
proc port_registers {bterm} {
    set found   {}
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {[[$term getMTerm] getName] eq "D"} { lappend found $inst }
            } elseif {$depth < 2 && [$inst getFirstOutput] ne "NULL"} {
                lappend pending [list [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# Free site intervals of each row of the strip, between fixed cells
set rows       {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    dict for {y free} $rows {
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set cut {}
        foreach span $free {
            lassign $span x0 x1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1} { lappend cut $span; continue }
            if {[$box xMin] > $x0} { lappend cut [list $x0 [$box xMin]] }
            if {[$box xMax] < $x1} { lappend cut [list [$box xMax] $x1] }
        }
        dict set rows $y $cut
    }
}

# Takes the free run nearest the given edge in the row nearest y, or in the
# rows next to it, and returns its lower-left corner on the site grid.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc take_site {y width side} {
    upvar rows rows
    global site_width
    set order [lsort -real -index 0 [lmap row_y [dict keys $rows] { list [expr {abs($row_y - $y)}] $row_y }]]
    foreach entry [lrange $order 0 7] {
        set row_y [lindex $entry 1]
        set free  [dict get $rows $row_y]
        set spans [lsort -integer -index 0 $free]
        if {$side eq "east"} { set spans [lreverse $spans] }
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 - $x0 < $width} continue
            set x  [expr {$side eq "west" ? $x0 : $x1 - $width}]
            set x  [expr {$x - ($x - [lindex $span 0]) % $site_width}]
            set at [lsearch -exact $free $span]
            set rest [expr {$side eq "west" ? [list [expr {$x + $width}] $x1] : [list $x0 $x]}]
            dict set rows $row_y [lreplace $free $at $at $rest]
            return [list $x $row_y]
        }
    }
    error "no free site within eight rows of y $y on the $side edge"
}

# Each register takes the room of the widest scan flop, so that repair can
# still size it up in place.
set register_room [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_R] getWidth]
set port_registers 0
foreach {lane side} {net west host east} {
    foreach bterm [$block getBTerms] {
        if {![string match "${lane}_req_*" [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
        set registers [port_registers $bterm]
        if {![llength $registers]} { error "[$bterm getName] reaches no register" }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach inst $registers {
            if {[$inst isFixed]} continue
            lassign [take_site $pin_y $register_room $side] x y
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr port_registers
        }
    }
}
puts "lane port registers fixed beside their pins: $port_registers"
if {$port_registers < 2 * 177} { error "found $port_registers lane port registers, expected at least 354" }

global_placement -density 0.6 -pad_left 1 -pad_right 1 -timing_driven

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
detailed_placement -max_displacement {200 40}

# Setup repair in mode func, with scan_en and test_mode held at 0 as
# sign-off holds them, so that their constant nets are not chased.
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
detailed_placement -max_displacement {200 40}
check_placement -verbose

# --------------------------------------------------------------------------
# Stage checks
# --------------------------------------------------------------------------

check_macros
global_connect
check_supplies

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------

write_db $top_build/place.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement

# Placed timing is read in mode func, ideal clocks, slow corner.
read_sdc constraints/ctu_top_func.sdc
report_worst_slack -max > $top_build/place_timing.rpt
report_worst_slack -min >> $top_build/place_timing.rpt
report_tns >> $top_build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} \
    >> $top_build/place_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $top_build/place_timing.rpt

# Density of the strip and of each unit's span, standard cells only.
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
set strip_cells 0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set area   [expr {[$box getDX] * double([$box getDY]) / $dbu2}]
    if {[$master isBlock]} {
        if {[ord::dbu_to_microns [$box yMax]] <= $strip_y1} { set macro_area [expr {$macro_area + $area}] }
        continue
    }
    set strip_cells [expr {$strip_cells + $area}]
}
set strip_area [expr {($core_x1 - $core_x0) * $strip_h - $macro_area}]

set report [open $top_build/place.rpt w]
puts $report [format "strip cell area   %10.1f um2" $strip_cells]
puts $report [format "strip free area   %10.1f um2" $strip_area]
puts $report [format "strip density     %10.1f %%" [expr {100.0 * $strip_cells / $strip_area}]]
dict for {unit area} $unit_area {
    puts $report [format "unit %-8s %10.1f um2 at synthesis" $unit [expr {$area / $dbu2}]]
}
close $report
report_design_area
