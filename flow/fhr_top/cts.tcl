# Top clock tree, trunk and branches

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/5_scan.odb
estimate_parasitics -placement
report_corners "Placed, ideal clocks"

# Scan or plain flop
proc is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the critical registers
# Give the central branch's registers within 150 ps of failing setup with ideal clocks, by the worse
# of their data input and output, a branch of their own. Sign-off's 5% on-chip variation counts
# against a path on both sides of the point where its two clock paths part. Under the central
# branch's shared root the allocator's loop parted at about 300 ps of insertion and had some 410 ps
# of clock path on each side below it, which cost 40 ps at global route in run trial10. On a branch
# of their own the critical registers part below their own root, in a smaller tree.
set critical_slack 150.0
set critical [dict create]
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_register [[$inst getMaster] getName]] || [regexp {^(u_lane[0-9]+|u_status_port|u_ingress)} $name]} {
    continue
  }
  foreach port {D QN Q} {
    set pin [sta::find_pin $name/$port]
    if {$pin in {"" NULL}} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $critical_slack} {
      dict set critical $name 1
      break
    }
  }
}
puts [format "Critical registers: %d within %.0f ps of failing setup with ideal clocks" \
  [dict size $critical] $critical_slack]

# Trunk, row and branch buffers
set trunk_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set row_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set branch_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]

# Find the keep-out's edges
# Give the registers west of the keep-out (the configuration decoder's) a branch of their own. On one
# central branch, tree buffers that served both sides stood at the keep-out's west edge with loads
# 50 to 80 um east of it, and two such sub-trees read about 100 ps later on the global route's wires
# than on placement's estimate, which sees no detour (run pass6).
set keepouts [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set blockage
}]
if {[llength $keepouts] != 1} {
  error "cts: expected the keep-out as the one hard blockage, found [llength $keepouts]"
}
set keepout_east [[[lindex $keepouts 0] getBBox] xMax]
set keepout_south [[[lindex $keepouts 0] getBBox] yMin]

# Core clock branch of a top register
# The lane slices and the status port stand at the east end.
proc core_branch {name} {
  if {[regexp {^(u_lane[0-9]+|u_status_port)/} $name]} {
    return east
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [lindex [$inst getLocation] 0] < $::keepout_east} {
    return west
  }
  return central
}

# Centre a cell on a point
proc place_cell {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Name the buffer apart from its net. The SPEF reader takes a node of a net named like an instance
# for a pin of that instance, and in run trial8 the trunk's parasitics were read back with 1,000
# warnings (STA-1652).
proc new_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_cell $inst $x $y
  return $net
}

# Point just outside a partition's pin, off the edge that the pin sits on
proc outside_pin {iterm distance} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set gaps [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
  switch $edge {
    west { set x [expr {[$box xMin] - $distance}] }
    east { set x [expr {[$box xMax] + $distance}] }
    south { set y [expr {[$box yMin] - $distance}] }
    north { set y [expr {[$box yMax] + $distance}] }
  }
  return [list $x $y]
}

# Drive a partition's clock pin from a buffer of its own beside the pin. The partition's timing views
# are written for a clock edge of this buffer's slew, because a view has one clock latency whatever the
# slew at its pin.
proc pin_buffer {iterm name master} {
  set input [$iterm getNet]
  $iterm disconnect
  lassign [outside_pin $iterm [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]] x y
  set net [new_buffer $name $master $input $x $y]
  $iterm connect $net
  return $net
}

# Mean position of pins
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Take the partitions' core clock pins and the clock gates off the port's net, and sort the
# registers into the central, critical, east and west branches
set port_net [$block findNet core_clk]
set partition_pins {}
set gates {}
set sinks [dict create central {} critical {} east {} west {}]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "fhr_port"} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } else {
    set branch [core_branch [$inst getName]]
    if {$branch eq "central" && [dict exists $critical [$inst getName]]} {
      set branch critical
    }
    dict lappend sinks $branch $iterm
  }
  $iterm disconnect
}
puts [format "Core clock sinks: %d central, %d critical, %d east, %d west, %d clock gates, %d partition pins" \
  [llength [dict get $sinks central]] [llength [dict get $sinks critical]] [llength [dict get $sinks east]] \
  [llength [dict get $sinks west]] [llength $gates] [llength $partition_pins]]

# Stand each clock gate at the centre of the registers that it drives
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centre_of $loads] x y
  place_cell $gate $x $y
}

# Run the trunk from the clock port to the spine's centre line, level with the middle of the central
# registers, with a BUFx16f at the port and one every 100 um after it. The last one drives the
# branches' roots, halfway between the two rows of partition pins.
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMin] + $units}]
lassign [centre_of [concat [dict get $sinks central] [dict get $sinks critical]]] centre_x
lassign [centre_of $partition_pins] pins_x centre_y
set length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set stages [expr {max(1, int(ceil($length / (100.0 * $units))))}]
set trunk $port_net
set south_trunk ""
for {set stage 0} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set x [expr {$port_x + $fraction * ($centre_x - $port_x)}]
  set y [expr {$port_y + $fraction * ($centre_y - $port_y)}]
  set trunk [new_buffer clock_trunk_$stage $trunk_cell $trunk $x $y]
  if {$y < $keepout_south} {
    set south_trunk $trunk
    set south_xy [list $x $y]
  }
}
puts [format "Trunk: %d buffers over %.0f um" [expr {$stages + 1}] [expr {$length / $units}]]

# Root the central and east branches at the trunk's end, and the critical and west branches at the
# centre of their registers. The west branch leaves the trunk at its last buffer south of the keep-out,
# so that its root's wire passes beside the keep-out and not round it. From the trunk's end it read
# about 40 ps later on the global route's wires than the other branches, which placement's estimate
# doesn't show (run trial17). A tap buffer beside that trunk buffer drives the long wire, which on the
# trunk's own net slowed every other branch by about 35 ps. The balance delays the west branch to
# match the others.
if {$south_trunk ne "" && [llength [dict get $sinks west]]} {
  lassign $south_xy x y
  set south_trunk [new_buffer west_tap $branch_cell $south_trunk [expr {$x - 3 * $units}] $y]
}
foreach branch {central critical east west} {
  if {![llength [dict get $sinks $branch]]} continue
  if {$branch in {critical west}} {
    lassign [centre_of [dict get $sinks $branch]] x y
  } else {
    lassign [list $centre_x $centre_y] x y
  }
  set branch_source [expr {$branch eq "west" && $south_trunk ne "" ? $south_trunk : $trunk}]
  set net [new_buffer ${branch}_clock $branch_cell $branch_source $x $y]
  foreach iterm [dict get $sinks $branch] {
    $iterm connect $net
  }
}

# Drive the partitions' pins from the trunk's end through a buffer per row on the spine's edge, which
# feeds a buffer beside each pin. A buffer per pair of partitions between them made the pins' clock
# 50 ps later at SS than the lane slices could take (trial22). The partitions' registers clock 218 to
# 304 ps after the pin at SS, so the pins have no root of their own and are reached that much before
# the top's registers.
set rows [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend rows [expr {$y > $centre_y ? "north" : "south"}] $iterm
}
dict for {row pins} $rows {
  lassign [centre_of $pins] row_x row_y
  set row_y [expr {$row_y + ($row eq "north" ? -3 : 3) * $units}]
  set row_net [new_buffer partition_row_$row $row_cell $trunk $row_x $row_y]
  foreach iterm $pins {
    $iterm connect $row_net
    pin_buffer $iterm [[$iterm getInst] getName]_core_clock $branch_cell
  }
}

# Drive each MAC clock from a buffer at its port, and split it there into the ingress slice's
# registers and the partition's pin, each with a root of its own, so that the later session can delay
# either side. The port drove the wires to both in run trial10, and the partition's pin read 784.6 ps
# of slew at global route on u_port1, whose pin lies 110 um east of its clock port. A BUFx12 there
# still left 340.3 ps (trial13).
set mac_nets {}
for {set p 0} {$p < 8} {incr p} {
  set port_net [$block findNet mac${p}_clk]
  set loads [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $loads]} continue
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set port_x [expr {max([$port_box xMax], [[$block getCoreArea] xMin] + 2 * $units)}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set net [new_buffer mac${p}_port_clock $row_cell $port_net $port_x $port_y]
  foreach iterm $loads {
    $iterm connect $net
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} continue
  lassign [centre_of $registers] x y
  foreach iterm $registers {
    $iterm disconnect
  }
  set slice_net [new_buffer mac${p}_slice_clock $branch_cell $net $x $y]
  foreach iterm $registers {
    $iterm connect $slice_net
  }
  lappend mac_nets mac${p}_slice_clock
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      pin_buffer $iterm [[$iterm getInst] getName]_mac_clock $branch_cell
    }
  }
}

# Build the branches' trees from RVT buffers, with clock wires estimated on M5. The long-wire repair
# would take LVT buffers otherwise. Leaves of 24 registers within 60 um, on BUFx8, reached 65 to
# 145 ps of slew at TT on trial8's routed wires, over sign-off's 60 ps, so leaves are smaller.
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells BUF*_ASAP7_75t_L]
set branch_nets [lmap branch {central critical east west} {
  if {[$block findNet ${branch}_clock] eq "NULL"} continue
  set branch ${branch}_clock
}]
clock_tree_synthesis -clk_nets [list {*}$branch_nets {*}$mac_nets] -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -sink_clustering_enable \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets
unset_dont_use [get_lib_cells BUF*_ASAP7_75t_L]

# Follow a clock net through the tree's buffers to the nets that drive registers
proc register_leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        } elseif {[is_register $master]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set nets $next_nets
  }
  return $leaves
}

# Net one buffer level up, stopping at a branch root
proc net_above {net} {
  if {[regexp {^(central|critical|east|west)_clock$} [$net getName]]} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

# Hang each clock gate two levels above the nearest leaf of its registers' branch, so that the gate
# and its own small tree take the place of the two buffer levels that the ungated registers pass
set leaves [dict create]
foreach branch {central east west} {
  set net [$block findNet ${branch}_clock]
  dict set leaves $branch [expr {$net eq "NULL" ? {} : [register_leaf_nets $net]}]
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set branch central
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [core_branch [[$iterm getInst] getName]]
      break
    }
  }
  if {![llength [dict get $leaves $branch]]} {
    set branch central
  }
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [dict get $leaves $branch] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  [$gate findITerm CLK] connect [net_above [net_above $best]]
}

# Output nets of the buffers that a net drives
proc buffer_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend outputs $output
    }
  }
  return $outputs
}

# Feed the critical branch's root from the nearest net two buffer levels below the central branch's
# root, after the gates are hung, so that no gate lands in its tree. From the trunk's end it was about
# 140 ps early and took four BUFx4 delays at its root. Those shrink more from SS to FF than the
# central tree's loaded stages, so its registers clocked 13.6 ps early against the rest at FF (run
# trial20). The loop's paths still part below the critical root.
set critical_root [$block findInst critical_clock_buffer]
set central_net [$block findNet central_clock]
if {$critical_root ne "NULL" && $central_net ne "NULL"} {
  set level [list $central_net]
  for {set depth 0} {$depth < 2} {incr depth} {
    set level [concat {*}[lmap net $level {buffer_outputs $net}]]
  }
  lassign [[$critical_root findITerm A] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best ne ""} {
    [$critical_root findITerm A] disconnect
    [$critical_root findITerm A] connect $best
    puts [format "Critical branch fed from %s, %.1f um from its root" [$best getName] [expr {$best_distance / $units}]]
  }
}

# Route the trunk, the branch roots and the partitions' row nets on M6 and M7 at three times the
# width and twice the spacing.
# The deck bars an even multiple of the minimum width (M6.W.3 and M7.W.3 on trial8's trunk).
create_ndr -name clock_trunk -width {M6 *3 M7 *3} -spacing {M6 *2 M7 *2}
foreach net [$block getNets] {
  if {[regexp {^(clock_trunk_[0-9]+|west_tap|(central|critical|east|west)_clock|partition_row_.*|mac[0-9]_port_clock)$} \
    [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Report the tree on placement's wires
time_on_wires placement
report_clock_tree
save_stage $build/6_1_cts.odb
