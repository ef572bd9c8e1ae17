# Port partition clock tree

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_port/corners.tcl
source $::env(FLOW_ROOT)/flow/common/clock_tree.tcl
open_corners $::env(BUILD_DIR)/5_scan.odb
estimate_parasitics -placement
report_corners "Placed, ideal clocks"

set block [ord::get_db_block]

# Take the SRAMs' clock pins off their nets, or the tree builder gives them a macro tree of their own
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clock pins taken off: [dict size $sram_clock_nets]"

# Build the tree from RVT buffers
# Estimate clock wires on M5, since the platform's 51 ohm/um is nearer M2 than M5 (19 ohm/um).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets

# Clock each SRAM a little ahead of its registers, from a buffer three levels above the nearest leaf,
# because its read takes 218 ps and its inputs need 50 ps of hold
set index 0
dict for {name net_name} $sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest_leaf [register_leaf_nets [$block findNet $net_name]] $x $y]
  if {$leaf eq ""} {
    error "no register leaf of $net_name for $name"
  }
  set tap [net_above [net_above [net_above $leaf]]]

  # Place the buffer beside the SRAM's pin
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "sram_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  set outside [expr {$x < ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$x + $outside * 2 * [$block getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
  puts "  $name from [$tap getName] through [$buffer getName]"
  incr index
}

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Time with the built tree
read_constraints_after_tree
estimate_parasitics -placement
report_clock_tree
report_corners "Clock tree built, before repair"

# Repair setup, then hold
repair_timing -setup -repair_tns 100 -verbose
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "Clock tree built, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

connect_supplies
save_stage $::env(BUILD_DIR)/6_cts.odb
report_design_area
report_vt_share
