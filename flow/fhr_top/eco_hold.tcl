# Top hold and slew ECO

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/7_3_eco.odb 1
set block [ord::get_db_block]

# Hold the partitions' inputs to the cells' slew limit, as global route and the final stage do
set_max_transition 320 [current_design]

# Time on the routed wires, extracted by eco_extract.tcl
time_on_wires $build/7_3_eco_before.spef
set_max_transition 320 [current_design]
report_corners "Routed, extracted, before the ECO"
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record masters and places
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted wires. The hold margin covers the gap between this session's figures and
# sign-off's, which were equal on pass5's routed top.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_design -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
report_corners "Routed, extracted wires with the ECO's estimates"

# List new and changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells, [expr {[llength [$block getInsts]] - [dict size $before]}] added"

# Legalize the changed cells with the rest locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# Take the wires off every net on a changed or moved cell, so that the router routes them again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set nets {}
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $moved] cells moved, [dict size $nets] nets to route again"
global_route -end_incremental

# Leave guides on the nets to route again alone, so that track assignment and the router take up
# those nets only. On the partition's routed database, eight buffers routed this way and every other
# net's wiring stayed as it was (run record "ECO routing on the partition").
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]]} {
    $net clearGuides
    incr cleared
  }
}
puts "ECO: guides cleared on $cleared nets"

# Route the touched nets
set markers $build/7_4_eco_hold_drc.rpt
detailed_route -output_drc $markers -drc_report_iter_step 10 -verbose 1
save_stage $build/7_4_eco_hold.odb

# Fail on any router marker
set stream [open $markers]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "Router violations after the ECO: $violations"
if {$violations} {
  exit 1
}
