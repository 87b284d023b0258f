# ==========================================================================
# common.tcl  ASAP7 libraries, LEFs and wire parasitics
# ==========================================================================

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set kit_libs $kit_dir/lib/NLDM

# The first flavour gives the flops and ties.
set kit_flavors {LVT RVT SLVT}

# Fractional drives ease congestion. DFFHQx4 has no scan twin, and scan
# flops have no asynchronous reset, so neither flop is ever mapped.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL*}

set kit_tie_lo TIELOx1_ASAP7_75t_L
set kit_tie_hi TIEHIx1_ASAP7_75t_L
set kit_tap    TAPCELL_ASAP7_75t_L

# Single-port SRAM of the shard, whose Liberty is a typical view only
set sram_lef $kit_dir/lef/fakeram_256x128.lef
set sram_lib $kit_libs/fakeram_256x128.lib

# --------------------------------------------------------------------------
# Standard-cell Liberty of one corner (SS, TT or FF), every flavour
# --------------------------------------------------------------------------

proc kit_liberty {corner} {
    global kit_libs kit_flavors
    set files {}
    foreach vt $kit_flavors {
        lappend files $kit_libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $kit_libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $kit_libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $kit_libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $kit_libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# Technology LEF first, then one cell LEF a flavour
proc kit_lefs {} {
    global kit_dir kit_flavors
    set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $kit_flavors {
        set tag [string range $vt 0 end-2]
        lappend files $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    return $files
}

# --------------------------------------------------------------------------
# OpenROAD session: cells and macros of one corner
# --------------------------------------------------------------------------

# LEFs are read only when no database is loaded, as read_db brings its
# own. The kit's Liberty puts timing groups on some output pins (STA-1212),
# which is harmless.
proc read_kit {corner {macro_lefs {}} {macro_libs {}}} {
    suppress_message STA 1212
    if {[ord::get_db_block] eq "NULL"} {
        foreach lef [concat [kit_lefs] $macro_lefs] { read_lef $lef }
    }
    foreach lib [concat [kit_liberty $corner] $macro_libs] { read_liberty $lib }
}

# --------------------------------------------------------------------------
# Wire parasitics for placement and global-route estimates
# --------------------------------------------------------------------------

# The kit's layer values come from other designs. Against the extracted
# wires of run 19 at both levels, global-route estimates with them read
# 28 ps (shard) and 33 ps (top) of setup too good on average over the
# worst 1,500 endpoints, and the long nets' wire capacitance 15 to 20% low.
# Scaled by 1.10 in resistance and 1.15 in capacitance, the same estimates
# came within 4 ps of the extracted slack on average at both levels.
set kit_rc_scale {1.10 1.15}

proc set_kit_rc {} {
    global kit_dir kit_rc_scale
    lassign $kit_rc_scale r_scale c_scale
    set stream [open $kit_dir/setRC.tcl]
    set text [read $stream]
    close $stream
    set layers [regexp -all -inline {set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $text]
    set wires  [regexp -all -inline {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text]
    if {[llength $layers] != 28 || [llength $wires] != 8} { error "unexpected layer values in $kit_dir/setRC.tcl" }
    source $kit_dir/setRC.tcl
    foreach {line layer r c} $layers {
        set_layer_rc -layer $layer -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
    }
    foreach {line kind r c} $wires {
        set_wire_rc -$kind -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
    }

    # The kit leaves M8 and M9 without resistance, which stops the
    # power-grid analysis. Values are those of the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # The kit's clock wire (51 ohm/um) is a thin-layer average. Trees are
    # routed on M5 (19 ohm/um), so estimates use that layer.
    set_wire_rc -clock -layer M5
}
