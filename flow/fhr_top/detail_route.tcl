# Top detailed route

source $::env(FLOW_ROOT)/flow/common/session.tcl
set build $::env(TOP_BUILD)
open_database $build/7_1_global_route.odb
read_liberty $::env(PORT_VIEWS)/fhr_port_slow.lib

# Route on M2 to M7
set markers $build/7_2_route_drc.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $markers -output_maze $build/7_2_route_maze.log -drc_report_iter_step 10 -verbose 1

save_stage $build/7_2_route.odb

# Fail on any router marker
set stream [open $markers]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "Router violations: $violations"
if {$violations} {
  exit 1
}
