# ==========================================================================
# final.tcl  Top fill, extraction, netlist and routed timing
# ==========================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/top/views.tcl

read_db $top_build/eco.odb

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# --------------------------------------------------------------------------
# Checkpoints
# --------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's min-area and notch
# patches from the database.
write_db      $top_build/final.odb
write_def     $top_build/final.def
write_verilog -remove_cells $fillers $top_build/final.v

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# The kit's rules hold one corner, so one SPEF serves SS and FF. Wires
# inside the shards are in the shard's own SPEF.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_build/final.spef

# --------------------------------------------------------------------------
# Routed timing against the shard views
# --------------------------------------------------------------------------

set views [file dirname $::env(SHARD_LIB)]
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
    set macro_libs [list $views/ctu_shard_$corner.lib $kit_dir/lib/NLDM/fakeregfile_128x64.lib]
    foreach lib [concat [kit_liberty $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc_strict constraints/ctu_top_func.sdc
read_spef $top_build/final.spef

set report $top_build/final_timing.rpt
set file [open $report w]
foreach {corner side} {SS max FF min SS min FF max} {
    set scene [sta::find_scene $corner]
    puts $file [format "%s %s  worst slack %7.1f  tns %9.1f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $file
foreach {corner side} {SS max FF min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec grep -E {^(SS|FF) } $report]
check_constrained
