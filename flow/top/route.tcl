# ==========================================================================
# route.tcl  Top detailed route
# ==========================================================================

source flow/common.tcl
source flow/top/views.tcl

set start [clock seconds]
read_db $top_build/grt.odb

if {![grt::have_routes]} { error "grt.odb holds no global route" }

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $top_build/route_drc.rpt \
    -droute_end_iter 64 -or_seed 1 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------------------------
# Route checks
# --------------------------------------------------------------------------

# Violations left are reported here and judged at sign-off.
puts "route violations: [drt::detailed_route_num_drvs]"

check_antennas -report_file $top_build/route_antennas.rpt
if {![design_is_routed]} { error "nets are left unrouted" }

write_db $top_build/route.odb
