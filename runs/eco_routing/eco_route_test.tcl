# ECO routing test on the partition

source $::env(FLOW_ROOT)/flow/common/session.tcl
open_database $::env(DB)
set block [ord::get_db_block]
set variant $::env(VARIANT)
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Show that the routed database keeps its guides
puts "guides before: [llength [[$block findNet [[lindex [$block getNets] 100] getName]] getGuides]]"

# Add 8 buffers on two-pin nets, each beside its load
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set touched {}
set n 0
foreach net [$block getNets] {
  if {$n >= 8} break
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
  incr n
  set load {}
  foreach it [$net getITerms] { if {[$it isInputSignal]} { set load $it } }
  if {$load eq ""} { incr n -1; continue }
  set inst [odb::dbInst_create $block $master eco_buf$n]
  set new [odb::dbNet_create $block eco_net$n]
  $load disconnect
  $load connect $new
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new
  set loc [[$load getInst] getLocation]
  $inst setLocation {*}$loc
  $inst setPlacementStatus PLACED
  lappend touched $net $new
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_buf* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
connect_supplies
set moved 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "touched nets: [llength $touched]"

# Give the router guides, for every net (A) or for the touched nets alone (B)
if {$variant eq "A"} {
  global_route -start_incremental
  global_route -end_incremental
} elseif {$variant eq "B"} {
  global_route
  set cleared 0
  set keep [lmap n $touched {$n getName}]
  foreach net [$block getNets] {
    if {[lsearch -exact $keep [$net getName]] < 0} { $net clearGuides; incr cleared }
  }
  puts "cleared guides on $cleared nets"
}

# Route and time it
set t [clock seconds]
detailed_route -output_drc eco_$variant.rpt -verbose 1 -droute_end_iter 10
puts "ECO route: [expr {[clock seconds] - $t}] s"
write_db eco_$variant.odb
