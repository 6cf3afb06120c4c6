# Extraction of a routed stage with the kit's rules, in a session of its own:
# extract_parasitics rewrites the wires of every net in the database, so no
# database is written after it.
source flow/setup.tcl
load_stage $::env(STAGE)
define_process_corner -ext_model_index 0 asap7
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)]} {
  error "extraction wrote no SPEF"
}
