# Port partition global route

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_port/corners.tcl
open_corners $::env(BUILD_DIR)/6_cts.odb 1

# Route on M2 to M5, clocks on M4 and M5
# Reserve 10% on M3 and M5, because the channel between the bank pairs overflows at 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
pin_access
global_route -congestion_report_file $::env(BUILD_DIR)/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "Global route"

# Repair slew and capacitance 10% inside the limit, because the 5% net derate raises the reported slews
repair_design -slew_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/global_route_congestion.rpt

# Repair setup, then hold
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/global_route_congestion.rpt

check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_clock_tree
report_corners "Global route, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share

save_stage $::env(BUILD_DIR)/7_1_global_route.odb

# Stop on setup worse than 5% of the period, or any hold miss
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]
puts [format "Global route judged: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
set period [get_property [get_clocks core_clk] period]
if {$setup < -0.05 * $period || $hold < 0} {
  puts "Global route: timing too far off to route in detail"
  exit 1
}
