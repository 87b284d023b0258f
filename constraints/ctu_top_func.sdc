# ==========================================================================
# ctu_top_func.sdc  Functional-mode constraints of the top
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# core_clk
create_clock -name core_clk -period 833 [get_ports clk]

# axi_clk
set divider_gate_out [get_pins u_clock_reset.u_axi_gate.u_cell/GCLK]

# The divider gate passes every second core_clk pulse, so the AXI clock is
# declared on the gate's output pin, in phase with core_clk. The gate has
# no arc from its enable, so the clock's latency runs through CLK alone.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $divider_gate_out

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode holds scan shift and the clock-gate test enables off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The reorder-buffer SRAM has a typical view only, so it gets 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Network and host lanes (core_clk)
# --------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

set lane_inputs  [get_ports -filter "direction == input"  {net_* host_*}]
set lane_outputs [get_ports -filter "direction == output" {net_* host_*}]

set_input_delay  {*}$core_edge -max 375 $lane_inputs
set_input_delay  {*}$core_edge -min 0   $lane_inputs
set_output_delay {*}$core_edge -max 335 $lane_outputs
set_output_delay {*}$core_edge -min 0   $lane_outputs

# --------------------------------------------------------------------------
# Resets, AXI phase and test ports (core_clk)
# --------------------------------------------------------------------------

set control_inputs  [get_ports {rst_n scan_en test_mode scan_in*}]
set control_outputs [get_ports {axi_phase scan_out*}]

set_input_delay  {*}$core_edge -max 375 $control_inputs
set_input_delay  {*}$core_edge -min 0   $control_inputs
set_output_delay {*}$core_edge -max 335 $control_outputs
set_output_delay {*}$core_edge -min 0   $control_outputs

# --------------------------------------------------------------------------
# AXI4-Lite slave (axi_clk)
# --------------------------------------------------------------------------

set axi_edge [at_mean_arrival axi_clk]

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$axi_edge -max 915 $axi_inputs
set_input_delay  {*}$axi_edge -min 0   $axi_inputs
set_output_delay {*}$axi_edge -max 915 $axi_outputs
set_output_delay {*}$axi_edge -min 0   $axi_outputs

# The AXI reset is sampled on axi_clk (interface datasheet, section 2.2):
# its synchronizer and the slave's channel takes are axi_clk registers and
# nothing else reads the pin. It therefore counts from the axi_clk edge,
# as the other AXI-domain inputs do, with the reset ports' budget. Counted
# from core_clk, the divider gate's latency (about 144 ps at FF) had to be
# met by hold cells that then broke setup at SS.
set_input_delay  {*}$axi_edge -max 375 [get_ports axi_rst_n]
set_input_delay  {*}$axi_edge -min 0   [get_ports axi_rst_n]
