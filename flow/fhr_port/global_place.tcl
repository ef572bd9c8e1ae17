# Port partition global placement

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
open_stage $::env(BUILD_DIR)/3_pdn.odb

# Strip the synthesis buffers, so that placement and repair start from plain nets
remove_buffers

# Buffer every port that switches, so that the top sees one known cell at each pin
buffer_ports -inputs -outputs

# Place for wire length and timing
set density [expr {min([gpl::get_global_placement_uniform_density] + 0.2, 0.7)}]
puts [format "Placement density %.2f" $density]
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement
connect_supplies
report_worst_slack -max
report_tns

save_stage $::env(BUILD_DIR)/4_1_global_place.odb

# Hold the partition to its constraints, macros and supplies
set failures [check_constraint_warnings]
incr failures [check_constrained {core_rst_n mac_rst_n}]
incr failures [check_macros]
incr failures [check_supplies]
if {$failures} {
  puts "Global placement checks: $failures failures"
  exit 1
}
puts "Global placement checks: clean"
