# Top ECO extraction

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/7_2_route.odb 1

# Extract the routed wires in a session of its own and never save it, because extraction rewrites
# every net's wiring and drops the router's patches (36,464 on the routed partition), which the
# next detailed route would then take up as violations across the whole level
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_3_eco_before.spef
puts "ECO: wrote $build/7_3_eco_before.spef"
