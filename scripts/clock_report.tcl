# ==========================================================================
# clock_report.tcl  Flat clock insertion, skew and cross-boundary hold
# ==========================================================================

set flat_session_only 1
source scripts/flat_timing.tcl

# --------------------------------------------------------------------------
# Targets (ps)
# --------------------------------------------------------------------------

set skew_limit           100
set core_insertion_limit 600
set axi_insertion_limit  714

sta::worst_slack_cmd max
set failures {}

# --------------------------------------------------------------------------
# Arrival of a clock edge at a pin
# --------------------------------------------------------------------------

# {clock {early late}} in ps, counted from the clock's own source edge, of
# every clock that reaches the pin with the given edge.
proc clock_arrivals {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[get_clocks $clock] time $source_edge]}]]
            if {![dict exists $found $clock]} { dict set found $clock [list $time $time] }
            lassign [dict get $found $clock] early late
            if {$side eq "min"} { set early [expr {min($early, $time)}] } else { set late [expr {max($late, $time)}] }
            dict set found $clock [list $early $late]
        }
        $paths finish
    }
    return $found
}

# The sink's latency is the midpoint of its early and late arrival.
proc midpoint {times} {
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc level_of {name} {
    if {[regexp {^(u_shard\d+)/} $name -> copy]} { return $copy }
    return top
}

# --------------------------------------------------------------------------
# Clock network walk
# --------------------------------------------------------------------------

# Walks the timing graph from each clock source through wires, buffers,
# inverters and clock gates, and stops at every pin with a register check.
# Each sink keeps the clock gates above it. Generated clocks start on pins
# of this walk, so only the clocks of ports are its roots.
set sinks {}
set gates {}
set visited {}
set queue {}
foreach clock [all_clocks] {
    if {[$clock is_generated]} continue
    foreach source [$clock sources] { lappend queue [list $source {}] }
}

for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] pin above
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1

    set instance [$pin instance]
    set cell ""
    if {![$pin is_top_level_port]} { set cell [[$instance liberty_cell] name] }
    set gate [expr {[string match ICG* $cell] && [$pin port_name] eq "CLK"}]
    if {$gate} {
        set instance_name [get_full_name $instance]
        lappend above $instance_name
        dict set gates $instance_name [list [sta::find_pin $instance_name/GCLK] [level_of $instance_name]]
    }

    set next {}
    set active ""
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {$role in {"Reg Clk to Q" setup hold recovery removal} && !$gate} {
                set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            } elseif {$role in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
                lappend next [$edge to_pin]
            }
        }
        $edges finish
    }
    if {$active ne ""} {
        dict set sinks $name [list $pin $active $cell $above]
        continue
    }
    foreach to $next { lappend queue [list $to $above] }
}

# --------------------------------------------------------------------------
# Sink latencies
# --------------------------------------------------------------------------

# A sink belongs to axi_clk where that clock reaches it, else to core_clk.
set domain_sinks {core_clk {} axi_clk {}}
set unclocked {}
dict for {name entry} $sinks {
    lassign $entry pin active cell above
    set arrivals [clock_arrivals $pin $active]
    set clock ""
    foreach candidate {axi_clk core_clk} {
        if {[dict exists $arrivals $candidate]} { set clock $candidate; break }
    }
    if {$clock eq ""} {
        lappend unclocked $name
        continue
    }
    set times [dict get $arrivals $clock]
    set kind [expr {$cell in $sram_cells ? "sram" : "flop"}]
    dict set sinks $name [list $pin $active $cell $above $clock $kind [midpoint $times] {*}$times]
    dict lappend domain_sinks $clock $name
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] clock-network sinks get neither core_clk nor axi_clk, such as [lindex $unclocked 0]"
}

# {count min min_pin max max_pin mean early late late_pin} over named sinks,
# or {} for none
proc spread {names {offset 0}} {
    global sinks
    if {![llength $names]} { return {} }
    set low Inf
    set high -Inf
    set sum 0
    set early Inf
    set late -Inf
    foreach name $names {
        lassign [dict get $sinks $name] - - - - - - latency first last
        set latency [expr {$latency - $offset}]
        if {$latency < $low} { set low $latency; set low_pin $name }
        if {$latency > $high} { set high $latency; set high_pin $name }
        set sum [expr {$sum + $latency}]
        set early [expr {min($early, $first - $offset)}]
        if {$last - $offset > $late} { set late [expr {$last - $offset}]; set late_pin $name }
    }
    return [list [llength $names] $low $low_pin $high $high_pin [expr {$sum / [llength $names]}] $early $late $late_pin]
}

# --------------------------------------------------------------------------
# Report text and summary
# --------------------------------------------------------------------------

set text_stream [open $out_dir/clock_report.txt w]
set json_stream [open $out_dir/clock_report.json w]

proc line {args} {
    puts $::text_stream [format {*}$args]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_spread {values} {
    if {![llength $values]} { return null }
    lassign $values count low low_pin high high_pin mean early late late_pin
    return [format {{"count": %d, "min_ps": %.1f, "min_pin": %s, "max_ps": %.1f, "max_pin": %s, "mean_ps": %.1f, "skew_ps": %.1f, "early_min_ps": %.1f, "late_max_ps": %.1f, "late_max_pin": %s}} \
        $count $low [json_string $low_pin] $high [json_string $high_pin] $mean [expr {$high - $low}] $early $late [json_string $late_pin]]
}

set json {}
lappend json "\"corner\": [json_string $corner]" "\"mode\": [json_string $mode]"
lappend json "\"limits\": {\"skew_ps\": $skew_limit, \"core_insertion_ps\": $core_insertion_limit, \"axi_insertion_ps\": $axi_insertion_limit}"

line "Clock report of ctu_top, corner %s, mode %s" $corner $mode
line "Top netlist %s, SPEF %s" $top_netlist $top_spef
line "Shard netlist %s, SPEF %s" $shard_netlist $shard_spef
line ""
line "Arrivals are counted from the clock's source edge at the clk port, with the"
line "corner's early and late derates (5%% OCV). A sink's latency is the midpoint"
line "of its early and late arrival, and skew is the largest latency less the"
line "smallest over the set. Insertion delay is the latest late arrival of the"
line "set, so it carries the late derate."

# --------------------------------------------------------------------------
# 1. Domains
# --------------------------------------------------------------------------

line ""
line "1. Clock domains"
line ""
line "%-28s %6s %8s %8s %8s %8s %8s %8s" set sinks min mean max skew early late

set domain_rows {}
foreach {label clock kinds} {
    "core_clk flops and SRAMs" core_clk {flop sram}
    "core_clk flops"           core_clk flop
    "core_clk SRAMs"           core_clk sram
    "core_clk top level"       core_clk top
    "core_clk shards"          core_clk shards
    "axi_clk flops"            axi_clk  flop
} {
    set names {}
    foreach name [dict get $domain_sinks $clock] {
        set entry [dict get $sinks $name]
        set kind [lindex $entry 5]
        set level [level_of $name]
        if {$kinds eq "top" && $level ne "top"} continue
        if {$kinds eq "shards" && $level eq "top"} continue
        if {$kinds ni {top shards} && $kind ni $kinds} continue
        lappend names $name
    }
    set values [spread $names]
    dict set domain_rows $label $values
    if {![llength $values]} {
        line "%-28s %6d" $label 0
        lappend failures "no sink in set '$label'"
        continue
    }
    lassign $values count low - high - mean early late
    line "%-28s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}] $early $late
}

set core [dict get $domain_rows "core_clk flops and SRAMs"]
set axi [dict get $domain_rows "axi_clk flops"]
line ""
if {[llength $core]} {
    lassign $core count low low_pin high high_pin - - late late_pin
    set skew [expr {$high - $low}]
    line "core_clk earliest sink   %8.1f ps  %s" $low $low_pin
    line "core_clk latest sink     %8.1f ps  %s" $high $high_pin
    line "core_clk skew            %8.1f ps  (limit %d)" $skew $skew_limit
    line "core_clk insertion, late %8.1f ps  (limit %d)  %s" $late $core_insertion_limit $late_pin
    if {$skew > $skew_limit} { lappend failures [format "core_clk skew %.1f ps is over %d ps" $skew $skew_limit] }
    if {$late > $core_insertion_limit} { lappend failures [format "core_clk insertion (late arrival) %.1f ps is over %d ps at %s" $late $core_insertion_limit $late_pin] }
}
if {[llength $axi]} {
    lassign $axi count - - - - - - late late_pin
    line "axi_clk insertion, late  %8.1f ps  (limit %d)  %s" $late $axi_insertion_limit $late_pin
    if {$late > $axi_insertion_limit} { lappend failures [format "axi_clk insertion (late arrival) %.1f ps is over %d ps at %s" $late $axi_insertion_limit $late_pin] }
}

lappend json "\"core_clk\": [json_spread $core]"
lappend json "\"axi_clk\": [json_spread $axi]"
set parts {}
dict for {label values} $domain_rows { lappend parts "[json_string $label]: [json_spread $values]" }
lappend json "\"sets\": {[join $parts {, }]}"

# --------------------------------------------------------------------------
# 2. OpenSTA's own skew
# --------------------------------------------------------------------------

# report_clock_skew takes only launch and capture pairs that share a timing
# path, and adds uncertainty, early and late derates and pessimism removal,
# so it differs from the spread above. Its -clocks option is broken in this
# release, so every clock is reported.
line ""
line "2. OpenSTA report_clock_skew, for comparison"
set skew_parts {}
set core_skews {}
foreach check {setup hold} {
    set skew_text [captured {report_clock_skew -$check -digits 1}]
    line ""
    line "%s" [string trim $skew_text]
    set per_clock {}
    set clock ""
    foreach skew_line [split $skew_text \n] {
        regexp {^Clock (\S+)} $skew_line -> clock
        if {$clock ne "" && [regexp {^\s*(-?[0-9.]+)\s+(?:setup|hold) skew} $skew_line -> value]} {
            lappend per_clock "[json_string $clock]: $value"
            if {$clock eq "core_clk"} { lappend core_skews "$check $value ps" }
        }
    }
    lappend skew_parts "\"$check\": {[join $per_clock {, }]}"
}
if {[llength $core]} {
    line ""
    line "OpenSTA's core_clk skew is %s." [join $core_skews " and "]
    line "It counts only register pairs that share a path, with uncertainty,"
    line "derates and pessimism removal. The spread in section 1 (%.1f ps)" [expr {[lindex $core 3] - [lindex $core 1]}]
    line "is over every sink, and it is the figure judged against the target."
}
lappend json "\"opensta_skew_ps\": {[join $skew_parts {, }]}"

# --------------------------------------------------------------------------
# 3. Shard clock pins
# --------------------------------------------------------------------------

# A shard's pin arrival is read at the cells on its clk net inside the
# shard. Internal insertion is the sink latency less that arrival.
line ""
line "3. Shard clock pins (core_clk)"
line ""
line "%-10s %8s %6s %10s %10s %10s %8s" copy pin sinks "int min" "int mean" "int max" total
set parts {}
foreach copy $shard_copies {
    set port_pins {}
    foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
        if {![$pin is_hierarchical] && [$pin is_load]} { lappend port_pins $pin }
    }
    set arrival ""
    foreach pin $port_pins {
        set arrivals [clock_arrivals $pin rise]
        if {[dict exists $arrivals core_clk]} { lappend arrival [midpoint [dict get $arrivals core_clk]] }
    }
    set names {}
    foreach name [dict get $domain_sinks core_clk] {
        if {[level_of $name] eq $copy} { lappend names $name }
    }
    if {![llength $arrival] || ![llength $names]} {
        line "%-10s no core_clk at its clock pin or sinks" $copy
        lappend failures "$copy has no core_clk at its clock pin or no clocked sink"
        lappend parts "[json_string $copy]: null"
        continue
    }
    set arrival [tcl::mathfunc::max {*}$arrival]
    set values [spread $names $arrival]
    lassign $values count low - high - mean
    line "%-10s %8.1f %6d %10.1f %10.1f %10.1f %8.1f" $copy $arrival $count $low $mean $high [expr {$arrival + $high}]
    lappend parts "[json_string $copy]: {\"pin_ps\": [format %.1f $arrival], \"internal\": [json_spread $values]}"
}
lappend json "\"shards\": {[join $parts {, }]}"

# --------------------------------------------------------------------------
# 4. SRAM clock pins
# --------------------------------------------------------------------------

line ""
line "4. SRAM clock pins"
line ""
line "%-52s %-8s %8s %8s %8s" pin clock early late latency
set parts {}
set sram_pins 0
foreach name [lsort -dictionary [dict keys $sinks]] {
    set entry [dict get $sinks $name]
    if {[llength $entry] < 9 || [lindex $entry 5] ne "sram"} continue
    lassign $entry - - - - clock - latency early late
    line "%-52s %-8s %8.1f %8.1f %8.1f" $name $clock $early $late $latency
    lappend parts [format {{"pin": %s, "clock": %s, "early_ps": %.1f, "late_ps": %.1f, "latency_ps": %.1f}} [json_string $name] [json_string $clock] $early $late $latency]
    incr sram_pins
}
line ""
line "%d SRAM clock pins" $sram_pins
lappend json "\"sram_pins\": \[[join $parts {, }]\]"

# --------------------------------------------------------------------------
# 5. Clock gates
# --------------------------------------------------------------------------

# The sinks under a gate include those behind further gates below it.
set under {}
dict for {name entry} $sinks {
    if {[llength $entry] < 9} continue
    foreach gate [lindex $entry 3] { dict lappend under $gate $name }
}

line ""
line "5. Clock gates: GCLK arrival and the sinks under each gate"
line ""
line "%-44s %-9s %-8s %8s %6s %8s %8s" gate level clock GCLK sinks min max
set parts {}
foreach gate [lsort -dictionary [dict keys $gates]] {
    lassign [dict get $gates $gate] gclk level
    set arrivals [clock_arrivals $gclk rise]
    set clock ""
    foreach candidate {axi_clk core_clk} {
        if {[dict exists $arrivals $candidate]} { set clock $candidate; break }
    }
    set gclk_latency [expr {$clock eq "" ? "null" : [format %.1f [midpoint [dict get $arrivals $clock]]]}]
    set names [expr {[dict exists $under $gate] ? [dict get $under $gate] : {}}]
    set values [spread $names]
    if {[llength $values]} {
        lassign $values count low - high
        line "%-44s %-9s %-8s %8s %6d %8.1f %8.1f" $gate $level $clock $gclk_latency $count $low $high
    } else {
        line "%-44s %-9s %-8s %8s %6d" $gate $level $clock $gclk_latency 0
    }
    lappend parts "{\"gate\": [json_string $gate], \"level\": [json_string $level], \"clock\": [json_string $clock], \"gclk_ps\": $gclk_latency, \"sinks\": [json_spread $values]}"
}
line ""
line "%d clock gates" [dict size $gates]
lappend json "\"clock_gates\": \[[join $parts {, }]\]"

# --------------------------------------------------------------------------
# 6. Worst hold paths across the partition boundary
# --------------------------------------------------------------------------

# Launch and capture points of each level: registers and SRAMs, and the
# top's ports, which count as top level.
set top_points {}
set shard_points {}
foreach instance [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ fake*"]] {
    if {[level_of [get_full_name $instance]] eq "top"} { lappend top_points $instance } else { lappend shard_points $instance }
}
set top_starts [concat $top_points [all_inputs -no_clocks]]
set top_ends [concat $top_points [all_outputs]]

line ""
line "6. Worst hold paths between the levels"
set parts {}
set worst_cross ""
foreach {label from to} [list top_to_shard $top_starts $shard_points shard_to_top $shard_points $top_ends] {
    set path [lindex [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -sort_by_slack] 0]
    line ""
    if {$path eq ""} {
        line "%s: no path" $label
        lappend failures "no hold path $label"
        lappend parts "\"$label\": null"
        continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    line "%s: slack %.1f ps, %s -> %s" $label $slack $start $end
    if {$worst_cross eq "" || $slack < $worst_cross} { set worst_cross $slack }
    lappend parts [format {"%s": {"slack_ps": %.1f, "startpoint": %s, "endpoint": %s}} $label $slack [json_string $start] [json_string $end]]
    set path_text [captured {report_checks -path_delay min -from $from -to $to -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
    line "%s" $path_text
}
lappend parts "\"worst_slack_ps\": [expr {$worst_cross eq "" ? "null" : [format %.1f $worst_cross]}]"
lappend json "\"cross_boundary_hold\": {[join $parts {, }]}"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

line ""
if {[llength $failures]} {
    foreach failure $failures { line "FAIL: %s" $failure }
} else {
    line "PASS: skew and insertion within the targets at corner %s" $corner
}
set quoted {}
foreach failure $failures { lappend quoted [json_string $failure] }
lappend json "\"failures\": \[[join $quoted {, }]\]"
puts $json_stream "{[join $json ",\n "]}"
close $json_stream
close $text_stream

foreach failure $failures { note "CLOCK REPORT FAIL: $failure" }
close $session_log
exit [expr {[llength $failures] ? 1 : 0}]
