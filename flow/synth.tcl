# ==========================================================================
# synth.tcl  Yosys synthesis of one level to ASAP7 cells
# ==========================================================================

source [file dirname [info script]]/common.tcl
yosys -import

set design   $::env(DESIGN)
set netlist  $::env(SYNTH_NETLIST)
set reports  [file dirname $netlist]
file mkdir $reports

# --------------------------------------------------------------------------
# Libraries and macros
# --------------------------------------------------------------------------

# Every flavour is read so that wrappers can instantiate kit cells. SRAMs
# and hardened blocks come in as black boxes from their Liberty.
set cell_libs [kit_liberty SS]
foreach lib $cell_libs { read_liberty -lib -ignore_miss_dir $lib }

set macro_libs {}
if {[info exists ::env(MACRO_LIBS)]} { set macro_libs $::env(MACRO_LIBS) }
foreach lib $macro_libs { read_liberty -lib $lib }

# --------------------------------------------------------------------------
# Elaboration
# --------------------------------------------------------------------------

read_slang --threads 4 -D SYNTHESIS --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# A register named *_copy repeats another one so that a wide select gets
# one driver per group of its loads. The keep attribute stops synthesis
# from merging the copies back into one flop.
setattr -set keep 1 c:*_copy*

# Assertions serve simulation and formal runs only.
chformal -remove

synth -top $design -flatten -noabc
opt_clean -purge

# Flops take the name of the register bit that they hold, so that timing
# reports point at the RTL. Tcl has its own rename.
yosys rename -wire -suffix _reg t:*DFF*

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# Below four registers the gate costs more area than the enable muxes it
# replaces. SE is tied low here, and the scan stage moves it to test_mode.
# The lane port data registers get no gate, because the 375 ps input budget
# leaves no room for an enable through one and they must sit on the balanced
# tree at its mean arrival. clockgate takes whole modules only, so their
# enables are turned back into muxes ahead of it.
dffunmap -ce-only c:u_*_lane.port_data*
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# --------------------------------------------------------------------------
# Flops and logic
# --------------------------------------------------------------------------

set seq_lib [lindex $cell_libs 0]
set dont_use {}
foreach pattern $kit_dont_use { lappend dont_use -dont_use $pattern }

dfflibmap -liberty $seq_lib {*}$dont_use
opt -undriven -purge

# ABC sees gates only. Clock-to-output, setup, uncertainty and the wires
# that placement adds take about a quarter of the period.
set period      $::env(CLOCK_PERIOD_PS)
set abc_target  [expr {int($period * 0.75)}]
set constraints $reports/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_L"
puts $out "set_load 3.898"
close $out

set liberty {}
foreach lib $cell_libs { lappend liberty -liberty $lib }
abc -D $abc_target -constr $constraints {*}$liberty {*}$dont_use

# --------------------------------------------------------------------------
# Netlist clean-up
# --------------------------------------------------------------------------

setundef -zero
hilomap -singleton -hicell {*}$kit_tie_hi H -locell {*}$kit_tie_lo L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

foreach lib $macro_libs { lappend liberty -liberty $lib }
tee -o $reports/synth_stat.txt stat {*}$liberty

# SLVT share of the standard cells, against the 28% limit
set cells 0
set slvt  0
set stat [open $reports/synth_stat.txt]
foreach line [split [read $stat] \n] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(\w+))$} $line -> count cell flavor]} continue
    incr cells $count
    if {$flavor eq "SL"} { incr slvt $count }
}
close $stat
if {$cells == 0} { error "no ASAP7 cells counted in $reports/synth_stat.txt" }
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells $share]
if {$share > 28.0} { error [format "SLVT share %.1f%% is over 28%%" $share] }

write_verilog -noattr -noexpr -nohex -nodec $netlist
