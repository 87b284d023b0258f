# ==========================================================================
# ctu_shard_func.sdc  Shard constraints in functional mode
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode: scan shift off and clock gates on their own enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

# Each pin is driven by a register or repeater in the strip below, and
# loads at most about 40 um of wire and one register there.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 8 [all_outputs]

# The shard's timing views are written with an ideal clock pin, because
# write_timing_model counts the clock driver into every arc and would show
# the top 25 ps more hold margin than it has.
if {![info exists ::shard_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# --------------------------------------------------------------------------
# Ports against core_clk
# --------------------------------------------------------------------------

# Every shard pin meets a register on both sides, so one set of budgets
# serves all four placements. An input comes from a strip register (50 ps
# clock-to-output at SS) over at most 60 um of repeated wire (60 ps). An
# output crosses the same wire and then the strip's arbiter or gate-enable
# logic. 400 ps each way covers that and 50 ps of the strip register's
# offset from the mean clock arrival. The shard keeps 408 ps, of which its
# placed pin-to-register paths take up to 355 ps.
#
# The top repairs hold on every path into the shard against the shard's
# timing view, which carries each port register's own clock arrival, so the
# shard adds no hold cells on its inputs. The 90 ps minimum covers the port
# registers on late leaves (up to 42 ps after the mean) with their hold and
# uncertainty, and flat timing checks what the top delivers.
set inputs  [all_inputs -no_clocks]
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 400 $inputs
set_input_delay  {*}$outside -min 90  $inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
