# Extraction of a saved stage in a session of its own: extract_parasitics reorders every wire and
# drops the router's patches, so no session that routes or saves afterwards may run it.
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
load_stage $::env(EXTRACT_STAGE)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
