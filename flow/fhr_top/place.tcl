# Top placement

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
set build $::env(TOP_BUILD)

# Read the design
puts "place: reading $build/3_pdn.odb"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries SS
read_liberty $::env(PORT_VIEWS)/fhr_port_slow.lib
read_db $build/3_pdn.odb

# Read the constraints for the checks
sta::redirect_string_begin
read_sdc $::env(FUNC_SDC)
set ::sdc_messages [sta::redirect_string_end]
puts -nonewline $::sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Bar cells, and keep flops, gates and ties on RVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_dont_use {SDF*_ASAP7_75t_L DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L TIE*_ASAP7_75t_L}

# Buffer the ports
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

# Drive the lane and status ports with BUFx8, because BUFx2 spent 96 ps of the lane ready's 450 ps
# budget on its first 100 um.
set strong_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set strong 0
dict for {name inst} $port_buffers {
  if {[string match lane* $name] || [string match status_* $name]} {
    $inst swapMaster $strong_buffer
    incr strong
  }
}
puts "place: $strong lane and status port buffers set to BUFx8"

# Make a region and group of the matching cells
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

# Hold the spine logic in regions while it is placed
# Keep the allocator, crossbar and input buffers in one region east of the keep-out, so that the
# allocator's loop stays short and only registered links reach the partitions.
set spine_bottom 143.4
set spine_top 258.4
place_region ingress [list 2 $spine_bottom 112 $spine_top] {u_ingress*}
place_region central [list 160 $spine_bottom 300 $spine_top] \
  {g_input* u_allocator/* u_crossbar/* u_latency_monitor/* return_*}
place_region lanes [list 340 $spine_bottom 410 $spine_top] {u_lane*}

puts "place: global placement"
global_placement -timing_driven -skip_io -density 0.6

# Release the regions once placed, because the legalizer treats them as fences and pushes repair
# buffers out of the spine (detailed placement then ran past 15 minutes).
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Move the port buffers beside their pins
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

# Move cells into a box, keeping their relative placement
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

# Move the status port beside its east pins, because at the spine's centre its ready missed the 500 ps
# budget by 45 ps. Move it after placement, since small regions made global placement diverge (GPL-0305).
set status_x [expr {[ord::dbu_to_microns [$core xMax]] - 24}]
set spine_middle [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set moved [move_into_box u_status_port/* [list $status_x [expr {$spine_middle - 15}] [expr {$status_x + 22}] \
  [expr {$spine_middle + 15}]]]
puts "place: $moved status port cells moved beside their pins"

# Stack the slices in port order from the north
set band [expr {($spine_top - $spine_bottom) / 8}]
for {set p 0} {$p < 8} {incr p} {
  set top [expr {$spine_top - $p * $band}]
  set ingress [move_into_box u_ingress$p/* [list 2 [expr {$top - $band + 0.5}] 40 [expr {$top - 0.5}]]]
  set lane [move_into_box u_lane$p/* [list 350 [expr {$top - $band + 0.5}] 388 [expr {$top - 0.5}]]]
  puts "place: slices of port $p moved, $ingress ingress and $lane lane cells"
}

# Find the channel centres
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

# Repeat the port routes in the channels, because repair would put repeaters over the partitions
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
  # Stand the repeaters level with the die pin and 5 um inside the partitions, so that their routes
  # cross on M6. At the die's edge a 100 um stage took up to 135 ps on M2 and M3 (run trial4), and
  # level with the partition's pin the buses shared one band and detoured by 45 um (run trial5).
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

# Buffer each partition's test pins in the nearest channel, since no rows face those pins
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

# Repair slew, capacitance and fanout
# Lift the case analysis on the test pins meanwhile, because the resizer skips constant nets. Aim 10%
# inside the slew limit, since the 5% net derate raises the reported slews above what repair sees.
puts "place: repairing slew, capacitance, fanout and long wires"
unset_case_analysis [get_ports {scan_en test_mode}]

# Limit fanout in this session only, so that repair builds trees. Slew repair alone put the decoder's
# address through 15 buffers in series (770 ps to the farthest partition).
set_max_fanout 24 [current_design]

# Hold the partitions' inputs to the cells' slew limit, which their views leave out
set_max_transition 320 [current_design]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Let the legalizer reach past half a partition (the default is 27 um each way), because repair puts
# wire buffers over the partitions, where there are no rows
set reach {1000 300}
detailed_placement -max_displacement $reach
estimate_parasitics -placement
report_worst_slack -max

# Repair setup to 85 ps and keep every buffer, so that the port buffers stay. The margin covers the
# clock spread and the routed wires, which took 80 ps off the allocator's loop from the scan stage to
# the routed top in run pass7 (+7.3 to -72.3 ps). At 55 ps the loop stopped at the margin (+52.2 ps
# at the scan stage, run trial19d). At 85 ps it reached +81.8 ps for the same area (trial19e).
puts "place: repairing setup"
repair_timing -setup -setup_margin 85 -repair_tns 100 -skip_buffer_removal
detailed_placement -max_displacement $reach

# Repair slew again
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

# Report WNS and TNS of one search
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

# Check constraints and partitions
set failures [check_constraint_warnings]
incr failures [check_macros]
if {$failures} {
  puts "place: $failures check failures"
  exit 1
}
puts "place: constraints and partitions checked"
