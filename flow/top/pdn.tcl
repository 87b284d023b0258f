# ==========================================================================
# pdn.tcl  Top power grid: strip straps and M7 to M9 mesh
# ==========================================================================

source flow/common.tcl
source flow/top/views.tcl
open_top_stage floorplan

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails and M5/M6 straps exist in the strip only, where the rows are. M7
# runs over the strip and the channels, and the shards get their own M7
# below. M8 and M9 carry no signals, so they are as dense as the deck
# allows: 2 um is the widest strap, and straps that long need 1 um of
# space. The bumps land on M9.
define_pdn_grid -name top -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 5.4  -offset 0.3   -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 5.4  -offset 0.513 -spacing 0.096
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4  -offset 1.35  -spacing 2.156
add_pdn_stripe -grid top -layer M8 -width 2.0   -pitch 6.0  -offset 1.0   -spacing 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -pitch 6.0  -offset 1.0   -spacing 1.0

# The kit's default via arrays from M6 up break the cut spacing of the DRC
# deck (45 nm on V6 and V7, 57 nm on V8), so every cut pitch is set.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Shards
# --------------------------------------------------------------------------

# A shard's supply pins are its M6 straps, which the M7 straps over it
# join to the mesh. The IR-drop analysis feeds each pin of the abstract at
# the middle of its length, so one VSS and one VDD strap stand either side
# of the shard's middle, 0.156 um apart, and the rest follow at 5.4 um.
set shard_width [ord::dbu_to_microns [[[ord::get_db] findMaster ctu_shard] getWidth]]
set shard_m7_offset [expr {round(fmod($shard_width / 2 - 0.35, 5.4) * 1000) / 1000.0}]

define_pdn_grid -name shard -macro -cells ctu_shard -halo {0 0 0 0} -grid_over_boundary

add_pdn_stripe  -grid shard -layer M7 -width 0.544 -pitch 5.4 -offset $shard_m7_offset -spacing 0.156
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid shard -layers {M7 M8} -cut_pitch {0.078 0.078}

# --------------------------------------------------------------------------
# Reorder-buffer SRAMs
# --------------------------------------------------------------------------

# The SRAM's supply pins run along M4, so denser M5 straps cross them.
define_pdn_grid -name rob -macro -cells fakeregfile_128x64 -halo {2 2 2 2}

add_pdn_stripe  -grid rob -layer M5 -width 0.12 -pitch 1.08 -offset 0.3 -spacing 0.072
add_pdn_connect -grid rob -layers {M4 M5}
add_pdn_connect -grid rob -layers {M5 M6}

# --------------------------------------------------------------------------
# Build, check and checkpoint
# --------------------------------------------------------------------------

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_build/pdn.odb

set report [open $top_build/pdn.rpt w]
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set wires 0
    foreach swire [$net getSWires] { incr wires [llength [$swire getWires]] }
    puts $report [format "%-4s %8d shapes" $name $wires]
}
close $report
