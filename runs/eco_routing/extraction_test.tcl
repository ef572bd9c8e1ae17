# Extraction's effect on routed wires

source $::env(FLOW_ROOT)/flow/common/session.tcl
open_database $::env(DB)
set out $::env(OUT)

# Write the routed nets before extraction
write_def $out/orig.def
puts "extraction test: wrote $out/orig.def"

# Extract, as the ECO stages do, and write the nets again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_def $out/extracted.def
puts "extraction test: wrote $out/extracted.def"

# Route again with no change, to count what the router sees after extraction
if {[info exists ::env(ROUTE)]} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 1 -verbose 1
  write_def $out/rerouted.def
  puts "extraction test: wrote $out/rerouted.def"
}
