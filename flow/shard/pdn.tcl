# ==========================================================================
# pdn.tcl  Shard power grid from M1 rails to M6 pins
# ==========================================================================

source [file dirname [info script]]/../common.tcl

set build $::env(SHARD_BUILD)
read_db $build/floorplan.odb
read_kit SS {} [list $sram_lib]

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The M1 rails are doubled on M2, as in the kit's own grids. The M5 straps
# stand at half the kit's pitch, because the shard may drop only 1% of the
# supply, and a first estimate lost a third less with them. The M6 straps
# are the shard's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 2.700 -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.400 -offset 0.513 -spacing 0.096
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

# Each SRAM gets its own M5 straps, three pairs well inside its 16.72 um
# width, which land on its M4 supply bars and reach the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 5.400 -offset 2.600 -spacing 0.072
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------

write_db $build/pdn.odb
