# Extraction of a routed level for its ECO

# Extract in a session of its own
# Extraction orders the wires of every net it reads, and in the pipe the
# detailed route that followed found some 745,000 violations on the
# reordered pin patches and rerouted the whole block. The ECO's own session
# reads this session's SPEF and keeps its wires as routed.
read_db $::env(ADM_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ADM_EXTRACT_SPEF)
