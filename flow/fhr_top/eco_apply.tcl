# Top ECO apply

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/7_2_route.odb 1
set block [ord::get_db_block]

# Count routed nets
proc routed_nets {block} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  return $routed
}

# Take the worst hold at either corner
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner {slow fast} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
  }]]
}

# Time the routed top before the swaps
set_max_transition 320 [current_design]
time_on_wires $build/7_3_eco_before.spef
set_max_transition 320 [current_design]
set hold_before [worst_hold]
set routed [routed_nets $block]

# Apply the swaps through OpenDB alone, which keeps every wire and patch
set stream [open $build/7_3_eco_swaps.txt]
set swaps 0
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot apply '$line'"
  }
  $inst swapMaster $master
  incr swaps
}
close $stream

# Stop if a net lost its wires
set after [routed_nets $block]
puts "ECO: $swaps swaps applied; routed signal nets $routed before, $after after"
if {$after != $routed} {
  error "ECO: the swaps took the wires off [expr {$routed - $after}] nets"
}
connect_supplies
save_stage $build/7_3_eco.odb

# Time the swapped top on the same wires
time_on_wires $build/7_3_eco_before.spef
set_max_transition 320 [current_design]
report_corners "Routed, extracted, after the swaps"
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_vt_share

# Fail on a hold miss that the swaps made
set hold_after [worst_hold]
puts [format "ECO: worst hold %.1f ps before the swaps, %.1f ps after" $hold_before $hold_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  puts "ECO: the swaps made a hold miss worse"
  exit 1
}
