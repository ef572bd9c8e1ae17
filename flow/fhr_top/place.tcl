# Top placement

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
set build $::env(TOP_BUILD)

# Read the libraries, the partition's slow view and the power grid database
puts "place: reading $build/3_pdn.odb"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries SS
read_liberty $::env(PORT_VIEWS)/fhr_port_slow.lib
read_db $build/3_pdn.odb

# Read the constraints, and keep what they report for the checks
sta::redirect_string_begin
read_sdc $::env(FUNC_SDC)
set ::sdc_messages [sta::redirect_string_end]
puts -nonewline $::sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Bar the fractional drives and the flop without a scan twin, and keep flops, clock gates and ties on RVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_dont_use {SDF*_ASAP7_75t_L DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L TIE*_ASAP7_75t_L}

# Strip the synthesis buffers, then buffer every port
remove_buffers
buffer_ports -inputs -outputs

# Buffer the test pins by hand, since buffer_ports skips inputs under case analysis
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port -buffer_name input_$port
}

# Find the port buffers
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set port_buffers [$bterm getName] $inst
    }
  }
}
puts "place: [dict size $port_buffers] port buffers"

# Drive the lane and status ports with BUFx8. The default BUFx2 spent 96 ps on the first 100 um of
# the lane ready's route in run pass3, where the budget is 450 ps.
set strong_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set strong 0
dict for {name inst} $port_buffers {
  if {[string match lane* $name] || [string match status_* $name]} {
    $inst swapMaster $strong_buffer
    incr strong
  }
}
puts "place: $strong lane and status port buffers set to BUFx8"

# Hold the core logic in regions of the spine while it is placed: the ingress slices at its west end,
# the lane slices at its east end, and the input buffers, allocator, crossbar and latency monitor in one region east of the
# keep-out, so that the allocator's loop stays short and only registered links reach the partitions
proc place_region {name box patterns} {
  set block [ord::get_db_block]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "place: region %s %.1f %.1f %.1f %.1f um, %d cells" $name {*}$box $members]
  if {$members == 0} {
    error "region $name holds no cell"
  }
}

set spine_bottom 143.4
set spine_top 258.4
place_region ingress [list 2 $spine_bottom 112 $spine_top] {u_ingress*}
place_region central [list 160 $spine_bottom 300 $spine_top] \
  {g_input* u_allocator/* u_crossbar/* u_latency_monitor/* return_*}
place_region lanes [list 340 $spine_bottom 410 $spine_top] {u_lane*}

puts "place: global placement"
global_placement -timing_driven -skip_io -density 0.6

# Release the regions once placed. The legalizer treats a region as a fence, and the repair buffers
# that join no group were then pushed out of the spine, so detailed placement had not ended in 15 minutes.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Move each west and east port buffer onto the rows beside its pin, since placement leaves it next to the
# partition, with the long wire to the die edge on the buffer's own drive
set die [$block getDieArea]
set core [$block getCoreArea]
dict for {name inst} $port_buffers {
  set pin [[$block findBTerm $name] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] == [$die xMin]} {
    $inst setLocation [$core xMin] $y
  } elseif {[$pin xMax] == [$die xMax]} {
    $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] $y
  }
}

# Move a group of cells into a box, keeping their relative placement
proc move_into_box {pattern box} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  lassign [lmap value $box {ord::microns_to_dbu $value}] box_x1 box_y1 box_x2 box_y2
  foreach inst $cells x $xs y $ys {
    $inst setLocation [expr {$box_x1 + ($x - $x_min) * ($box_x2 - $box_x1) / $x_span}] \
      [expr {$box_y1 + ($y - $y_min) * ($box_y2 - $box_y1) / $y_span}]
  }
  return [llength $cells]
}

# Move the status port beside its pins at the east end of the spine. Placed at the spine's centre in
# run pass3, its ready missed the 500 ps budget by 45 ps on the route back to the edge. Small placement
# regions made global placement diverge (GPL-0305), for this port in run pass3 and for the slices in
# run trial7, so the cells are moved once placed.
set status_x [expr {[ord::dbu_to_microns [$core xMax]] - 24}]
set spine_middle [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set moved [move_into_box u_status_port/* [list $status_x [expr {$spine_middle - 15}] [expr {$status_x + 22}] \
  [expr {$spine_middle + 15}]]]
puts "place: $moved status port cells moved beside their pins"

# Stack the slices at the spine's ends in port order from the north, each in a band of its half of the
# spine, so that every slice stands within about 150 um of its pins
set band [expr {($spine_top - $spine_bottom) / 8}]
for {set p 0} {$p < 8} {incr p} {
  set top [expr {$spine_top - $p * $band}]
  set ingress [move_into_box u_ingress$p/* [list 2 [expr {$top - $band + 0.5}] 40 [expr {$top - 0.5}]]]
  set lane [move_into_box u_lane$p/* [list 350 [expr {$top - $band + 0.5}] 388 [expr {$top - 0.5}]]]
  puts "place: slices of port $p moved, $ingress ingress and $lane lane cells"
}

# Find the channel centres of each row of partitions
set channels {north {} south {}}
foreach row {north south} {
  set edges {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && ([$box yMin] > [$die yMax] / 2) == ($row eq "north")} {
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    dict lappend channels $row [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
  }
}

# Repeat each port's route across the partitions of its row in the channels that it passes, nearest
# the driver first, since repair would put the repeaters over the partitions, where there are no rows
set repeaters 0
dict for {name buffer} $port_buffers {
  set bterm [$block findBTerm $name]
  set pin [$bterm getBBox]
  if {[$pin xMin] != [$die xMin] && [$pin xMax] != [$die xMax]} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set net [[$buffer findITerm [expr {$input ? "Y" : "A"}]] getNet]
  set partition_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins $iterm
    }
  }
  if {[llength [$net getITerms]] != 2 || [llength $partition_pins] != 1} continue
  set box [[lindex $partition_pins 0] getBBox]
  set partition_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {[$box yMin] > [$die yMax] / 2 ? "north" : "south"}]
  set buffer_x [lindex [$buffer getLocation] 0]
  set driver_x [expr {$input ? $buffer_x : $partition_x}]
  set crossed {}
  foreach x [dict get $channels $row] {
    if {($x - $buffer_x) * ($x - $partition_x) < 0} {
      lappend crossed [list [expr {abs($x - $driver_x)}] $x]
    }
  }
  # Stand the repeaters level with the die pin, at least 5 um inside the partitions' height, so that
  # the routes between them cross the partitions on M6. Next to the die's edge the router took the
  # strip of rows above the north partitions on M2 and M3, and a stage of 100 um took up to 135 ps
  # (run trial4). Level with the partition's pin, every port's bus ran in one band, and M6 there
  # detoured by 45 um (run trial5).
  set partition_box [[[lindex $partition_pins 0] getInst] getBBox]
  set margin [ord::microns_to_dbu 5]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [expr {min(max($y, [$partition_box yMin] + $margin), [$partition_box yMax] - $margin)}]
  foreach channel [lsort -integer -index 0 $crossed] {
    incr repeaters
    set location [list [ord::dbu_to_microns [lindex $channel 1]] [ord::dbu_to_microns $y]]
    set repeater [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -net [$net getName] \
      -buffer_name channel_repeater -location $location]
    set net [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet]
  }
}
puts "place: $repeaters repeaters in the channels"

# Give each partition's test pins a buffer of their own in the nearest channel or edge strip, since the
# pins face the die edge, where there are no rows
set strips [list [expr {[$core xMin] + 1000}] [expr {[$core xMax] - 1000}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] > [$die yMax] / 2 ? "north" : "south"}]
  foreach port {test_mode scan_en} {
    set pin [[$inst findITerm $port] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {$row eq "north" ? [$box yMax] - 2000 : [$box yMin] + 2000}]
    set channel ""
    foreach candidate [concat [dict get $channels $row] $strips] {
      if {$channel eq "" || abs($candidate - $x) < abs($channel - $x)} {
        set channel $candidate
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [$inst getName]/$port] -buffer_name ${port}_leaf \
      -location [list [ord::dbu_to_microns $channel] [ord::dbu_to_microns $y]]
  }
}
estimate_parasitics -placement
report_worst_slack -max

# Repair slew, capacitance and fanout. Lift the case analysis on the test pins meanwhile, because the
# resizer leaves constant nets alone and they reach every scan flop and reset. Aim 10% inside the slew
# limit, since the slews reported under the constraints' 5% net derate run above those that repair sees.
puts "place: repairing slew, capacitance, fanout and long wires"
unset_case_analysis [get_ports {scan_en test_mode}]

# Limit fanout in this session only, so that repair builds trees. Slew repair alone strung the decoder's
# address through 15 buffers in series in run pass3 (770 ps to the farthest partition).
set_max_fanout 24 [current_design]

# Hold the partitions' inputs to the cells' own slew limit, which their views leave out. Behind each
# pin stands a cell of the partition with that limit.
set_max_transition 320 [current_design]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Let the legalizer reach beyond a partition's half width and height (the reach is in microns, and the
# default of 500 sites and 100 rows is 27 um each way), because repair strings its wire buffers straight
# from the lane slices to the east pins, over the partitions, where there are no rows
set reach {1000 300}
detailed_placement -max_displacement $reach
estimate_parasitics -placement
report_worst_slack -max

# Repair setup to 55 ps, 5% of the core period, leaving every buffer in place so that the port buffers
# stay. Repair stops at zero slack otherwise, and the allocator's loop then reached the tree with +2.2 ps,
# which the spread between its registers takes straight off.
puts "place: repairing setup"
repair_timing -setup -setup_margin 55 -repair_tns 100 -skip_buffer_removal
detailed_placement -max_displacement $reach

# Repair the slew and capacitance that setup repair left
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement
connect_supplies
estimate_parasitics -placement

save_stage $build/4_place.odb
write_def $build/4_place.def

# Report the worst and total negative slack of the paths that one search finds
proc report_slack {label args} {
  set failing [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $worst]} {
    puts [format "place: %-10s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
      $label [get_property [lindex $worst 0] slack] $total [llength $failing]]
  } else {
    puts "place: $label has no constrained path"
  }
}

puts "place: slack at SS, 5% derates, setup uncertainty, ideal clocks"
foreach clock [all_clocks] {
  report_slack [get_name $clock] -path_group [get_name $clock]
}
report_slack resets -from [get_ports *rst_n]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share

# Stop on a constraint that matched nothing and on an illegal partition
set failures [check_constraint_warnings]
incr failures [check_macros]
if {$failures} {
  puts "place: $failures check failures"
  exit 1
}
puts "place: constraints and partitions checked"
