# Port partition detailed route

source $::env(FLOW_ROOT)/flow/common/session.tcl
open_database $::env(BUILD_DIR)/7_1_global_route.odb

# Route the clock nets with the default rule, because the tree builder's 205 double-spacing rules
# stretched one router pass from 4 to over 40 minutes
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Default rule restored on $cleared clock nets"

# Route on M2 to M5
set markers $::env(BUILD_DIR)/7_2_route_drc.rpt
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -output_drc $markers -output_maze $::env(BUILD_DIR)/7_2_route_maze.log -drc_report_iter_step 10 -verbose 1

save_stage $::env(BUILD_DIR)/7_2_route.odb

# Fail on any router marker
set stream [open $markers]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "Router violations: $violations"
if {$violations} {
  exit 1
}
