# ==========================================================================
# clock_only.sdc  Core clock without any port delay
# ==========================================================================

create_clock -name core_clk -period 833 [get_ports clk]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
