# Top ECO swaps

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/7_2_route.odb 1
set block [ord::get_db_block]

# Time on the routed wires, extracted by eco_extract.tcl
set_max_transition 320 [current_design]
time_on_wires $build/7_3_eco_before.spef
set_max_transition 320 [current_design]
report_corners "Routed, extracted, before the swaps"
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1

# Record masters and places
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup by LVT swaps alone, as on the partition, so that nothing is routed again. Scan flops
# may go LVT here, because the allocator's loop starts and ends on them.
# Open the incremental global route first, or the resizer's first swap stops the session.
global_route -start_incremental
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
set_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]

# Undo each swap that leaves hold under the guard on one of its pins and worse than before
# An LVT cell is faster at FF too. On the top's placement estimate, 44 swaps took the worst hold at
# FF from 12.0 ps to 0.2 ps, through scan flops whose QN feeds the next flop's scan input.
proc worst_hold_on {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin in {"" NULL}} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set guard $::env(TOP_ECO_HOLD_GUARD)
set undone 0
dict for {name was} $before {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master getName] eq [lindex $was 0]} continue
  set swapped [worst_hold_on $inst]
  if {$swapped >= $guard} continue
  $inst swapMaster [[ord::get_db] findMaster [lindex $was 0]]
  if {[worst_hold_on $inst] > $swapped} {
    incr undone
  } else {
    $inst swapMaster $master
  }
}
puts "ECO: $undone swaps undone for hold"

# Write the swaps for eco_apply.tcl
# Never save this database, because the swaps took the wires off their nets.
set stream [open $build/7_3_eco_swaps.txt w]
set changed 0
dict for {name was} $before {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set now [list [$master getName] {*}[$inst getLocation]]
  if {$now eq $was} continue
  set old [[ord::get_db] findMaster [lindex $was 0]]
  if {[lrange $now 1 end] ne [lrange $was 1 end] || [$old getWidth] != [$master getWidth]
      || [$old getHeight] != [$master getHeight]} {
    error "ECO: $name changed from $was to $now, which needs routing"
  }
  puts $stream [list $name [$master getName]]
  incr changed
}
close $stream
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: the repair added or removed cells"
}
puts "ECO: $changed swaps chosen"
report_corners "Routed, extracted, with the swaps"
