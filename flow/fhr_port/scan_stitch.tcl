# Port partition scan chains

source $::env(FLOW_ROOT)/flow/common/session.tcl
open_stage $::env(BUILD_DIR)/4_place.odb

set block [ord::get_db_block]
set units_per_micron [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
set flop_clock {}
foreach clock {core_clk mac_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flop_clock [$inst getName] $clock
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $flop_clock [$inst getName]]} {
      error "scan flop [$inst getName] is clocked by neither core_clk nor mac_clk"
    }
  }
}
puts "Scan flops: $scan_flops"

# Pair each synchronizer's first stage with its second, so that no logic sits between them on a chain
# Find the second stage through the synchronous reset, since synthesis may rename it.
proc next_stages {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return [lsort -unique $found]
}
set first_stages {}
set second_stage_of {}
foreach name [dict keys $flop_clock] {
  if {![string match */stage1* $name] || [string match *reset_sync/* $name]} continue
  set seconds [next_stages [$block findInst $name]]
  if {[llength $seconds] != 1} {
    error "synchronizer stage $name: expected one next stage, found [llength $seconds]"
  }
  lappend first_stages $name
  dict set second_stage_of $name [lindex $seconds 0]
}
puts "Synchronizer first stages: [llength $first_stages]"

# Make units of one flop or a synchronizer pair
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set units_of {core_clk {} mac_clk {}}
dict for {name clock} $flop_clock {
  if {$name in [dict values $second_stage_of]} continue
  set members [list $name]
  if {[dict exists $second_stage_of $name]} {
    lappend members [dict get $second_stage_of $name]
    if {[dict get $flop_clock [lindex $members 1]] ne $clock} {
      error "synchronizer $name changes clock between its stages"
    }
  }
  dict lappend units_of $clock [list {*}[flop_centre [$block findInst $name]] $members]
}

# Split the core flops into three chains by x
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}
set core_units [lsort -integer -index 0 [dict get $units_of core_clk]]
set core_chains 3
set target [expr {double([flop_count $core_units]) / $core_chains}]
set groups {}
set group {}
set taken 0
foreach unit $core_units {
  lappend group $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= $target * ([llength $groups] + 1) && [llength $groups] < $core_chains - 1} {
    lappend groups $group
    set group {}
  }
}
lappend groups $group

# Chain 0 on the MAC clock, 1 to 3 on the core clock
set chain_units [list [dict get $units_of mac_clk] {*}$groups]
set chain_clocks {mac_clk core_clk core_clk core_clk}

# Order a chain's units in bands, down the west half and up the east
proc serpentine {units band} {
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set order {}
  foreach half [list $west $east] downward {1 0} {
    set bands {}
    foreach unit $half {
      dict lappend bands [expr {int([lindex $unit 1] / $band)}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set forward [expr {!$forward}]
    }
  }
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# Check the synchronizer pairs
proc check_chain {flops first_stages second_stage_of} {
  if {[lindex $flops end] in $first_stages} {
    error "chain ends on synchronizer stage [lindex $flops end]"
  }
  foreach name $first_stages {
    set index [lsearch -exact $flops $name]
    if {$index >= 0 && [lindex $flops [expr {$index + 1}]] ne [dict get $second_stage_of $name]} {
      error "synchronizer stage $name is not followed by its second stage"
    }
  }
}

# Buffer a scan port
proc port_buffer {name input_net output_net bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {[$core yMax] - [$master getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain, QN to the next SI
# Note that every link inverts, because the kit's scan flop has only QN.
set band [expr {round(5.4 * $units_per_micron)}]
set manifest [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $manifest "# chain input output clock flops"
set chain 0
foreach members $chain_units clock $chain_clocks {
  set flops [serpentine $members $band]
  check_chain $flops $first_stages $second_stage_of

  # Check for one clock, so that no lockup latch is needed
  foreach name $flops {
    if {[dict get $flop_clock $name] ne $clock} {
      error "chain $chain mixes $clock with [dict get $flop_clock $name] at $name"
    }
  }

  # Drive the first SI from the input port
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set head [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer "scan_in_buffer_$chain" [$in_bterm getNet] $head $in_bterm

  # Link each flop's QN to the next flop's SI
  set previous $head
  set previous_inst ""
  set length 0.0
  foreach name $flops {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    if {$previous_inst ne ""} {
      lassign [flop_centre $previous_inst] x0 y0
      lassign [flop_centre $inst] x1 y1
      set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($units_per_micron)}]
    }
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      $qn connect $previous
    }
    set previous_inst $inst
  }

  # Drive the output port from the last QN
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set drivers [$out_net getITerms]
  set tie [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || ![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a tie cell alone"
  }
  odb::dbInst_destroy $tie
  port_buffer "scan_out_buffer_$chain" $previous $out_net $out_bterm

  puts $manifest "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $flops]"
  foreach name $flops {
    puts $manifest $name
  }
  puts [format "Chain %d: %-8s %4d flops, %6.0f um between flops, from %s to %s" $chain $clock \
    [llength $flops] $length [lindex $flops 0] [lindex $flops end]]
  incr chain
}
close $manifest

# Check that every scan flop is on a chain
set looped 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    puts "  still looped: [$inst getName]"
    incr looped
  }
}
if {$looped} {
  error "$looped scan flops are on no chain"
}

# Legalize the buffers
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $::env(BUILD_DIR)/5_scan.odb
