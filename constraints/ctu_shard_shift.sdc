# ==========================================================================
# ctu_shard_shift.sdc  Shard constraints in scan shift
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Scan clock
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift: every clock gate passes every pulse and every flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# --------------------------------------------------------------------------
# Ports against scan_clk
# --------------------------------------------------------------------------

# Scan data crosses the strip like functional data, and shift at 100 MHz
# leaves 2 ns on each side of the pin without any effort. The minimum is
# the functional one, since the top repairs hold on these paths as well.
set inputs  [all_inputs -no_clocks]
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 2000 $inputs
set_input_delay  {*}$outside -min 90   $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
