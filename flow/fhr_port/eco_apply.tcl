# Port partition ECO apply

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_port/corners.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_corner_libraries
read_db $::env(BUILD_DIR)/7_2_route.odb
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
set routed [routed_nets $block]

# Apply the swaps through OpenDB alone, which keeps every wire and patch
set stream [open $::env(BUILD_DIR)/7_3_eco_swaps.txt]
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
save_stage $::env(BUILD_DIR)/7_3_eco.odb

# Time on the first session's extraction
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/7_3_eco_before.spef
}
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/7_3_eco_before.spef
}
report_corners "Routed, extracted, after the ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_vt_share

# Fail on any hold miss
set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]
if {$hold < 0} {
  puts [format "ECO: hold missed by %.1f ps after the swaps" $hold]
  exit 1
}
