# ==========================================================================
# extract.tcl  Parasitics of a routed checkpoint
# ==========================================================================

source [file dirname [info script]]/common.tcl

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
