# Extraction of the routed database for the ECO stage

# Extraction reorders the database's wires and drops the router's patches,
# so it runs in a session of its own that saves no database. The ECO stage
# renames the same instances before it reads the SPEF.
source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/names.tcl
open_stage 5_2_route
rename_clashing_instances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
