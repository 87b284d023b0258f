# ==========================================================================
# handoff_top_views.tcl  Top timing model of one corner
# ==========================================================================

source flow/common.tcl

set corner $::env(CORNER)
set out    $::env(HANDOFF_TOP_OUT)
set views  $::env(HANDOFF_SHARD_VIEWS)

read_db $::env(HANDOFF_TOP_DB)
read_kit $corner {} [list $views/ctu_shard_$corner.lib $kit_dir/lib/NLDM/fakeregfile_128x64.lib]
read_spef $::env(HANDOFF_TOP_SPEF)

# --------------------------------------------------------------------------
# Constraints for the model
# --------------------------------------------------------------------------

# write_timing_model counts the clock port's driver into every arc, and the
# top's constraints drive every input, clk included. The clock port is
# therefore left out of set_driving_cell in this session, as the shard's
# views leave out theirs.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {
        if {[get_name $port] eq "clk"} continue
        set port
    }]
    ::sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
}

# The model takes no port budgets. They are left out here, so that no
# input delay refers to axi_clk when that clock is removed below.
rename ::set_input_delay {}
rename ::set_output_delay {}
proc ::set_input_delay {args} {}
proc ::set_output_delay {args} {}

set ::clock_tree_built 1
read_sdc constraints/ctu_top_func.sdc

# axi_clk is generated inside the block, and write_timing_model makes arcs
# for clocks at ports only, so the s_axi_ ports would get none. Without it
# core_clk reaches the AXI registers through the divider gate, and those
# ports get their arcs to clk. The chip times them over two clk cycles,
# aligned by axi_phase.
delete_generated_clock [get_clocks axi_clk]

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

file mkdir $out
write_timing_model -library_name ctu_top_$corner -cell_name ctu_top $out/ctu_top_$corner.lib
