# Top clock tree, partitions

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/6_1_cts.odb 1

# Read the partition's own insertion, pin to registers, from its slow view
set stream [open $::env(PORT_VIEWS)/fhr_port_slow.lib]
set view [read $stream]
close $stream
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> insertion]} {
  error "no max_clock_tree_path on core_clk in the partition's slow view"
}
puts [format "Partition insertion from its slow view: %.1f ps" $insertion]

# Give the partitions a branch of their own: a root buffer beside the clock port, and a tree below it
# that the tree builder balances across the eight pins. This session builds nothing else, because a
# second tree in one session stops the builder (CTS-0065).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_net [$block findNet core_clk]
set register_roots {}
foreach iterm [$port_net getITerms] {
  lappend register_roots [$iterm getName]
}
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$block getDieArea] yMin] + 2 * $units}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] partition_clock_root]
set branch [odb::dbNet_create $block partition_clock]
$branch setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $branch
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fhr_port"} {
    [$inst findITerm core_clk] connect $branch
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets partition_clock -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -no_insertion_delay -repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Delay the early side a buffer at a time while the partitions' registers (pin arrival plus the
# view's insertion) and the top's registers are more than 10 ps apart at SS. Each delay buffer stands
# beside the root that it drives, so that a step is one buffer's delay and not a long wire's: placed at
# the clock port, the first step moved the offset by 115 ps and left it at +52 ps. A buffer that
# overshoots is taken out again.
proc partition_offset {insertion} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fhr_port" *] -filter "name == core_clk"] {
    lappend times [get_property $pin arrival_max_rise]
  }
  set pins [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [expr {$pins + $insertion - [mean_clock_arrival core_clk slow]}]
}
proc pins_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[[ord::get_db_block] findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {$x / $count}]] [expr {[ord::dbu_to_microns [expr {$y / $count}]] + 1.0}]]
}
set delays 0
set offset [partition_offset $insertion]
puts [format "Partitions' registers %+.1f ps from the top's registers at SS" $offset]
while {abs($offset) > 10.0 && $delays < 16} {
  if {$offset < 0} {
    set loads [list [[$root findITerm A] getName]]
    set net [[[$root findITerm A] getNet] getName]
    set name partition_clock_delay
  } else {
    set loads $register_roots
    set net [[[[ord::get_db_block] findITerm [lindex $register_roots 0]] getNet] getName]
    set name register_clock_delay
  }
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $loads -buffer_name $name \
    -location [pins_centre $loads]]
  set buffer_name [get_full_name $buffer]
  estimate_parasitics -placement
  set previous $offset
  set offset [partition_offset $insertion]
  if {abs($offset) >= abs($previous)} {
    remove_buffers [list $buffer_name]
    estimate_parasitics -placement
    set offset [partition_offset $insertion]
    puts [format "  took out %s, which overshot: %+.1f ps" $buffer_name $offset]
    break
  }
  if {$previous > 0} {
    set register_roots [list [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]]
  }
  incr delays
  puts [format "  delayed the %s by %s: %+.1f ps" [expr {$previous < 0 ? "partitions" : "registers"}] $buffer_name $offset]
}
puts [format "Partitions' registers %+.1f ps from the top's registers at SS, after %d delay buffers" $offset $delays]

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Time with the built tree, port delays counted from the registers' mean clock arrival
time_on_wires placement
report_clock_tree
report_corners "Clock tree built, before repair"

# Repair hold at both corners with a margin. Setup is left to global route: here 117 iterations of
# setup repair over 40 minutes took the worst path from -128 ps only to -103 ps, with 1,941
# endpoints failing, because the misses come from the clock skew and the allocator's depth.
repair_hold

# Legalize the hold buffers. Those of a partition's scan input start at its pin on the die edge,
# beside the partition's outer side, where there are no rows, so they may move up to 150 um to the
# nearest channel.
detailed_placement -max_displacement {150 60}
check_placement -verbose
estimate_parasitics -placement
report_corners "Clock tree built, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

connect_supplies
save_stage $build/6_cts.odb
report_design_area
report_vt_share
