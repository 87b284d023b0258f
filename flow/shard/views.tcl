# ==========================================================================
# views.tcl  Shard abstract and timing model of one corner
# ==========================================================================

source [file dirname [info script]]/../common.tcl

set build  $::env(SHARD_BUILD)
set corner $::env(CORNER)
set stage  $::env(VIEW_STAGE)
read_db $build/$stage.odb
read_kit $corner {} [list $sram_lib]

# The constraints leave the clock pin without a driver in this session.
set shard_views 1
if {$stage eq "final"} { set ::clock_tree_built 1 }
read_sdc constraints/ctu_shard_func.sdc

# Routed views take the extracted wires, placed ones the kit's estimates.
set_kit_rc
if {$stage eq "final"} {
    read_spef $build/final.spef
} else {
    estimate_parasitics -placement
}

file mkdir $build/views
write_timing_model -library_name ctu_shard_$corner -cell_name ctu_shard $build/views/ctu_shard_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ctu_shard.lef
}
