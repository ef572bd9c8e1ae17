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

# Repair slew and capacitance 10% inside the slew limit, then reroute what the legalizer moved
# Repair on placement's wire estimate. On the global route's wires repair reroutes every net that it
# buffers before timing it, and legalizes its buffers within its own 27 um reach. The first repair of
# run trial8 stood at 30,000 of 65,000 nets for 25 minutes, and in run trial9 two wire buffers over
# u_port0 found no row within that reach (DPL-0036). Buffers on a wire over a partition stand where
# there are no rows, so they may move up to 150 um to the nearest channel or strip. Start the
# incremental route ahead of repair so that it takes in the new nets, because started after it the
# legalizer crashed in GlobalRouter::addDirtyNet in trial9.
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 10 -verbose
detailed_placement -max_displacement {150 60}
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt

# Repair the worst setup path in a few passes on the routed wires
# Bound setup repair, because at the clock tree stage it moved the worst path by 25 ps in 40 minutes.
# Leave out its last phase, because in run pass3 it took the worst path from -218.2 ps to -119.3 ps
# in its passes and then stood at -119.3 ps for over 20 minutes in that phase. Keep the buffers,
# because removing them took two of the three channel repeaters off the lane ready's route in the
# same run.
time_on_wires global_routing
repair_timing -setup -repair_tns 0 -max_passes 10 -skip_last_gasp -skip_buffer_removal -verbose

# Repair hold into the partitions 28 ps further than elsewhere, through an uncertainty on their clock
# pins that replaces the clock's in this session alone. The pins keep their clock's setup figure. At
# 16 ps, as at the clock tree stage, a path into u_port5 ended this stage met and read -8.1 ps after
# routing through the partition's view and -16.7 ps in flat timing (run trial8r).
set partitions [get_cells -filter "ref_name == fhr_port" *]
set partition_core_pins [get_pins -of_objects $partitions -filter "name == core_clk"]
set partition_mac_pins [get_pins -of_objects $partitions -filter "name == mac_clk"]
proc repair_hold_with_partition_margin {} {
  set_clock_uncertainty -setup 33 $::partition_core_pins
  set_clock_uncertainty -setup 77 $::partition_mac_pins
  set_clock_uncertainty -hold 36 [concat $::partition_core_pins $::partition_mac_pins]
  repair_top_hold
  unset_clock_uncertainty -setup -hold [concat $::partition_core_pins $::partition_mac_pins]
}
repair_hold_with_partition_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt

# Repair slew and capacitance twice more, 40% inside the slew limit
# Repair on placement's estimate for the reason above, while the judgement below reads the global
# route's wires. The margin is wide since extraction reads the top's long nets slower than this
# estimate, mostly from the coupling to their neighbours in a bus. In run pass3 every pin that read
# 150 ps or more here read at most 1.64 times as much extracted, and 320 ps / 1.64 is 195 ps. The
# worst was a crossbar output into u_port0 on INVx1, 308 ps here and 507 ps extracted, which repair
# at a 10% margin left alone. Setup and hold repair add cells and reroute nets after the first repair
# as well. In run pass3 nothing followed them, and the stage ended with a hold buffer's input at
# 402 ps on a detour over M7. Tried on that database, one round left 49 pins inside the margin,
# 16 of them on repair's own buffers after legalization.
set slew_margin 40
foreach round {1 2} {
  estimate_parasitics -placement
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -verbose
  detailed_placement -max_displacement {150 60}
  global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt
}

# Repair hold again, because repair sizes hold buffers up (hold7047 from HB4xp67 to BUFx2 on that
# database) and hold at SS fell from +12.0 to -7.0 ps. Hold buffers can't be kept dont_touch
# meanwhile, because repair then stops with RSZ-3006 on a net that it must buffer ahead of one.
estimate_parasitics -global_routing
repair_hold_with_partition_margin
global_route -start_incremental
detailed_placement -max_displacement {150 60}
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt

# Repair once more on the global route's own wires
# Where the west and east gaps beside the partitions run full, the route detours over a partition,
# which placement's estimate doesn't see. On trial10's database this took the pins over the limits
# from 100 to 7 in 7 minutes. Lift the case analysis on the test pins meanwhile, because the resizer
# skips constant nets and shift mode times them.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement {150 60}
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt

# Judge the partitions' inputs by the cells' own slew limit as well. Their views give the pins no
# limit, and in run pass3 168 of them read over 320 ps on extracted wires (up to 1,000 ps on the
# decoder's data into u_port4). Placement repairs them. With the limit set ahead of repair here, where
# each repeater reroutes its net, the first repair of run trial8 stood at 30,000 of 65,000 nets for
# 30 minutes.
set_max_transition 320 [current_design]

# Check and report
check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_clock_tree
report_corners "Global route, after repair"
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical_report [sta::redirect_string_end]
puts -nonewline $electrical_report
set electrical [regexp -all -line {\(VIOLATED\)$} $electrical_report]
report_design_area
report_vt_share

save_stage $build/7_1_global_route.odb

# Stop here rather than route a database that misses by more than 5% of the core period in setup,
# that misses hold at all, or that has a pin over the slew, capacitance or fanout limits, unless a
# first pass asks for every miss to be seen after routing. No stage after this one repairs them.
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]
puts [format "Global route judged: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over the electrical limits" \
  $setup $hold $electrical]
set period [get_property [get_clocks core_clk] period]
if {$setup < -0.05 * $period || $hold < 0 || $electrical} {
  if {$::env(ROUTE_DIRTY)} {
    puts "Global route: timing or electrical limits too far off, routed on because ROUTE_DIRTY is set"
  } else {
    puts "Global route: timing or electrical limits too far off to route in detail"
    exit 1
  }
}
