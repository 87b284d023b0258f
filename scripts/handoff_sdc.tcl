# ==========================================================================
# handoff_sdc.tcl  Constraints of one level and mode, resolved
# ==========================================================================

source flow/common.tcl

set level $::env(HANDOFF_LEVEL)
set mode  $::env(HANDOFF_MODE)

read_db $::env(HANDOFF_DB)
read_kit SS {} $::env(HANDOFF_MACRO_LIBS)
read_spef $::env(HANDOFF_SPEF)

# The project's constraints place each port budget at the register nearest
# the mean clock arrival, through a helper of the sign-off command. Written
# back by the timer, they name that register as a reference pin and need
# nothing else. The register is the one chosen at SS on the final layout,
# as sign-off chooses it.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
