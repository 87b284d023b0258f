# ==========================================================================
# power_cells.tcl  Kit cell models for gate-level activity runs
# ==========================================================================

yosys -import

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set kit_libs $kit_dir/lib/NLDM
set output   $::env(POWER_CELLS)

# --------------------------------------------------------------------------
# Logic cells from Liberty
# --------------------------------------------------------------------------

# The function of a cell is the same at every corner, so the typical files
# serve. Clock gates are described by a statetable, which read_liberty
# skips, so they are written below.
set liberty {}
foreach vt {LVT RVT SLVT} {
    lappend liberty $kit_libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    lappend liberty $kit_libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    lappend liberty $kit_libs/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    lappend liberty $kit_libs/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    lappend liberty $kit_libs/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach file $liberty {
    if {![file exists $file]} { error "missing Liberty file $file" }
    read_liberty -overwrite -ignore_miss_func $file
}
write_verilog -noattr $output

# --------------------------------------------------------------------------
# Trace the pins alone
# --------------------------------------------------------------------------

# Power reads activity at cell pins. Tracing stops after the pins are
# declared, which keeps the cells' internal nets out of the dump.
set handle [open $output]
set lines [split [read $handle] \n]
close $handle
set edited {}
set pins {}
set tracing 1
foreach line $lines {
    if {[regexp {^module \S+\((.*)\);} $line match list]} {
        set pins [split [string map {" " ""} $list] ,]
    } elseif {$tracing && [regexp {^\s+(?:wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);} $line match name]
              && [lsearch -exact $pins $name] < 0} {
        lappend edited "  /*verilator tracing_off*/"
        set tracing 0
    } elseif {$line eq "endmodule" && !$tracing} {
        lappend edited "  /*verilator tracing_on*/"
        set tracing 1
    }
    lappend edited $line
}
set handle [open $output w]
puts -nonewline $handle [join $edited \n]
close $handle

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# The latch is open while CLK is low, so the enable seen at a rising edge
# is the one from before it, as in the cell.
set gates {}
foreach file $liberty {
    if {![string match *_SEQ_* $file]} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {cell \((\w+)\) \{[^{}]*clock_gating_integrated_cell} $text] {
        lappend gates $name
    }
}
if {[llength $gates] == 0} { error "no integrated clock gate found in the SEQ Liberty files" }

set models [open $output a]
foreach name $gates {
    puts $models "
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  /*verilator tracing_off*/
  reg    open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
  /*verilator tracing_on*/
endmodule"
}

# --------------------------------------------------------------------------
# Physical-only cells
# --------------------------------------------------------------------------

# Taps, fill and decap stand in the netlist with no signal pins.
set physical {}
foreach vt {L R SL} {
    set handle [open $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline -line {^MACRO ((?:TAPCELL|FILLER|DECAP)\w*)$} $text] {
        lappend physical $name
    }
}
foreach name $physical {
    puts $models "\nmodule $name;\nendmodule"
}
close $models
puts "cell models: [llength $liberty] Liberty files, [llength $gates] clock gates, [llength $physical] physical cells"
