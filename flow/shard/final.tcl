# ==========================================================================
# final.tcl  Shard fill, extraction, netlist and routed timing
# ==========================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../checks.tcl

set build $::env(SHARD_BUILD)
read_db $build/eco.odb

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Fillers only, no decap, so the utilization count stays that of the logic.
set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect

# The strip's routing blockage has served the router, and the abstract and
# the streamed layout should hold none of it.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
check_placement -verbose
check_supplies

# --------------------------------------------------------------------------
# Checkpoints
# --------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's min-area and notch
# patches from the database.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fillers $build/final.v

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# The kit's rules hold one corner, so one SPEF serves SS and FF.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------

suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [kit_liberty $corner] [list $sram_lib]] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc_strict constraints/ctu_shard_func.sdc
read_spef $build/final.spef

set report $build/final_timing.rpt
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
