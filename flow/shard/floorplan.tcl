# ==========================================================================
# floorplan.tcl  Shard outline, SRAM banks, rows, taps and pins
# ==========================================================================

source [file dirname [info script]]/../common.tcl

set build $::env(SHARD_BUILD)
read_kit SS [list $sram_lef] [list $sram_lib]
read_verilog $build/synth.v
link_design ctu_shard
set_dont_use $kit_dont_use

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Two SRAM rows stand on a band of logic along the south edge. In x each
# half's column is an SRAM, a channel and an SRAM, and the two columns
# stand back to back. The core is a whole number of sites and rows, and the channels
# take what the site grid adds to their nominal width.
#
# The routed shard is expected at about 4,500 um2 of cells (scan flops,
# tree, repair and hold buffers and taps included), with the hold buffers
# of run 13 cut by the balanced tree. At 52% of the core less the SRAMs
# (8 x 1,404.5 um2) the core would be 19,890 um2, but the outline goal of
# at least 20,300 um2 of die sets the floor, so the core is 110.08 um wide
# at 182.79 um tall (the band and two SRAM rows), with two channels of
# 21.60 um. The die is 20,499 um2, and utilization is 51% at 4,500 um2.
#
# The south margin is two rows deeper than the others. It holds the pins
# and the wires that leave them, so no row, rail or rail via stands where
# the pins are reached.
set site_width   0.054
set row_height   0.270
set margin       0.540
set margin_south 1.080
set band         14.580
set channel      21.600
set sram_width   16.720
set sram_height  84.000

set core_width  [expr {ceil((4 * $sram_width + 2 * $channel) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($band + 2 * $sram_height) / $row_height - 1e-6) * $row_height}]
set channel     [expr {($core_width - 4 * $sram_width) / 2}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + $margin + $margin_south}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin_south [expr {$margin + $core_width}] [expr {$margin_south + $core_height}]]

# --------------------------------------------------------------------------
# Tracks
# --------------------------------------------------------------------------

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064

# --------------------------------------------------------------------------
# SRAM banks
# --------------------------------------------------------------------------

# The SRAM pins sit on the west edge, so the first SRAM of each channel is
# mirrored in y and faces the second across the channel. The lo halves of
# all banks stand at the west channel and the hi halves at the east one,
# even banks first: each bit of a line is then written and read in one
# channel. With each bank's two halves at one channel, as up to run 22,
# the placer still built each bit's logic at one channel for all banks,
# and half of every bank's write data crossed two SRAMs to its pins (run
# 22, 43 um on average for 128 pins of each of four SRAMs). Banks 0 and 1
# form the south row, 2 and 3 the north row. Each SRAM stands where its
# pins fall on M4 tracks (48 nm pitch).
#
# Read data leaves from the lower 37 um of an SRAM's edge. The south row is
# also mirrored in x (west R180, east MX), so its read pins meet the north row's
# at the middle of the channel, where the pair is combined, and its address
# and clock pins face the band.
# A north-row SRAM's pins fall on M4 tracks where its origin is a whole
# number of track pitches (48 nm) from the die's edge.
set south_row [expr {round(($margin_south + $band) / 0.048) * 0.048}]
set placed    {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![regexp {bank\D{0,3}(\d)} $name -> bank] || ![regexp {(?:^|[._])(lo|hi)(?:$|[._])} $name -> half]} {
        error "SRAM $name names no bank and half"
    }
    set column [expr {$half eq "hi" ? 1 : 0}]
    set x [expr {$margin + $column * (2 * $sram_width + $channel)}]
    set orient [expr {$bank < 2 ? "R180" : "MY"}]
    if {$bank % 2} {
        set x [expr {$x + $sram_width + $channel}]
        set orient [expr {$bank < 2 ? "MX" : "R0"}]
    }
    set y [expr {$south_row + ($bank / 2) * $sram_height}]

    # Mirrored in x, an SRAM's pins fall halfway between M4 tracks, where
    # the router found no access to them (DRT-0255). The south row stands
    # half a pitch lower to put them back on the tracks.
    if {$bank < 2} { set y [expr {$y - 0.024}] }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    lappend placed "$bank$half"
}
if {[lsort $placed] ne {0hi 0lo 1hi 1lo 2hi 2lo 3hi 3lo}} {
    error "SRAMs found: [lsort $placed], expected one lo and one hi in each of banks 0 to 3"
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

# Rows stop 1.08 um short of every SRAM. That keeps cells off its pin
# edge, where its M4 pins escape above the cells, and the channel rows stay
# wide. Taps every 25 um, well inside the 30 um rule.
set halo 1.08
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $halo -halo_width_y $halo

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Every signal pin is on the south edge on a vertical layer, with the clock
# in the middle above the root gate in the strip below. A pin reaches
# 0.8 um into the die, past the routing blockage of the strip (0.44 um), so
# the shard reaches it by a via above the blockage and the top by one below.
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
set_pin_length -ver_length 0.800
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.800} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2 \
    -exclude left:* -exclude right:* -exclude top:*

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------

write_db $build/floorplan.odb
report_design_area
