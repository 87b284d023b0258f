# ==========================================================================
# route.tcl  Shard detailed route
# ==========================================================================

source [file dirname [info script]]/../common.tcl

set build $::env(SHARD_BUILD)
set start [clock seconds]
read_db $build/grt.odb

if {![grt::have_routes]} { error "grt.odb holds no global route" }

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# In run 20 the router was down to 3 or 4 violations by its 25th pass, at
# the corner where the SRAM rows meet, and passes 47 to 53 took 20 to over
# 55 minutes each without clearing them. Thirty passes end there in about
# an hour, and the post-route repair's reroute and sign-off take it from
# there.
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $build/route_drc.rpt \
    -droute_end_iter 30 -or_seed 1 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------------------------
# Route checks
# --------------------------------------------------------------------------

# Violations left are reported here and judged at sign-off.
puts "route violations: [drt::detailed_route_num_drvs]"

check_antennas -report_file $build/route_antennas.rpt
if {![design_is_routed]} { error "nets are left unrouted" }

write_db $build/route.odb
