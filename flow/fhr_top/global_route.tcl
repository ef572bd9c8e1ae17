# Top global route

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/6_cts.odb 1

# Route on M2 to M7, clocks on M4 to M7. Over the partitions only M6 and M7 are free, and the
# ingress and lane buses cross them there.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $build/global_route_congestion.rpt -verbose
time_on_wires global_routing
report_corners "Global route"

# Repair slew and capacitance on the routed wires, 10% inside the slew limit, then reroute what
# the legalizer moved
repair_design -slew_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt

# Repair the worst setup path in a few passes, then hold, on the routed wires. Setup repair is
# bounded because at the clock tree stage it moved the worst path by 25 ps in 40 minutes. Its last
# phase is left out: in run pass3 it took the worst path from -218.2 ps to -119.3 ps in its passes,
# and then stood at -119.3 ps for over 20 minutes in that phase. Buffers stay, because removing
# them took two of the three channel repeaters off the lane ready's route in the same run.
time_on_wires global_routing
repair_timing -setup -repair_tns 0 -max_passes 10 -skip_last_gasp -skip_buffer_removal -verbose
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt

check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_clock_tree
report_corners "Global route, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share

save_stage $build/7_1_global_route.odb

# Stop here rather than route a database that misses by more than 5% of the core period in setup,
# or that misses hold at all, unless a first pass asks for every miss to be seen after routing
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]
puts [format "Global route judged: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
set period [get_property [get_clocks core_clk] period]
if {$setup < -0.05 * $period || $hold < 0} {
  if {$::env(ROUTE_DIRTY)} {
    puts "Global route: timing too far off, routed on because ROUTE_DIRTY is set"
  } else {
    puts "Global route: timing too far off to route in detail"
    exit 1
  }
}
