# Top scan chains

source $::env(FLOW_ROOT)/flow/common/session.tcl
set build $::env(TOP_BUILD)

# Read the design
puts "scan: reading $build/4_place.odb"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries SS
read_liberty $::env(PORT_VIEWS)/fhr_port_slow.lib
read_db $build/4_place.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set units_per_micron [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
set clocks [list core_clk]
for {set p 0} {$p < 8} {incr p} {
  lappend clocks mac${p}_clk
}
set flop_clock {}
foreach clock $clocks {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[dict exists $flop_clock $name]} {
      error "scan flop $name is clocked by both [dict get $flop_clock $name] and $clock"
    }
    dict set flop_clock $name $clock
  }
}

# Centre of an instance
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group the scan flops by clock and list the plain ones
set flops_of {}
foreach clock $clocks {
  dict set flops_of $clock {}
}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match *DFF* $master_name]} {
    lappend plain [$inst getName]
  }
  if {![string match SDFH* $master_name]} continue
  set name [$inst getName]
  if {![dict exists $flop_clock $name]} {
    error "scan flop $name is clocked by none of $clocks"
  }
  set clock [dict get $flop_clock $name]
  if {[regexp {^mac(\d)_clk$} $clock -> p] && ![string match u_ingress$p/* $name]} {
    error "scan flop $name is on $clock but outside u_ingress$p"
  }
  dict lappend flops_of $clock [list {*}[flop_centre $inst] $name]
}
foreach clock $clocks {
  puts "scan: [llength [dict get $flops_of $clock]] scan flops on $clock"
}

# Allow only the reset synchronizers as plain flops, because they have no scan twin
foreach name $plain {
  if {![string match *u_reset_sync/stage* $name]} {
    error "plain flop $name is neither scanned nor a reset synchronizer stage"
  }
}
puts "scan: [llength $plain] reset synchronizer flops left off the chains"

# Stop on a synchronizer's first stage among the scan flops
set first_stages {}
dict for {clock flops} $flops_of {
  lappend first_stages {*}[lsearch -all -inline -glob [lmap flop $flops {lindex $flop 2}] *_sync/stage1*]
}
if {[llength $first_stages]} {
  error "synchronizer first stages among the scan flops: [lrange $first_stages 0 4]"
}

# Follow a net through buffers to a target pin or port
proc reaches {net target} {
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] eq $target} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $target} {
        return 1
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Check the partition scan links
for {set partition 0} {$partition < 8} {incr partition} {
  set inst [$block findInst u_port$partition]
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $partition + $chain}]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {![reaches $net "u_port$partition/scan_in\[$chain\]"]} {
      error "scan_in\[$port\] does not reach u_port$partition/scan_in\[$chain\]"
    }
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {![reaches $net "scan_out\[$port\]"]} {
      error "u_port$partition/scan_out\[$chain\] does not reach scan_out\[$port\]"
    }
  }
}
puts "scan: the partitions' 32 chains reach the top's ports"

# Remove the shared tie on the scan outputs
set top_chains {}
for {set chain 32} {$chain < 50} {incr chain} {
  lappend top_chains $chain
}
set ties {}
foreach port $top_chains {
  foreach iterm [[[$block findBTerm "scan_out\[$port\]"] getNet] getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$port\] is driven by [$tie getName], not by a tie cell"
    }
    dict set ties [$tie getName] $tie
  }
}
dict for {name tie} $ties {
  odb::dbInst_destroy $tie
}
foreach port $top_chains {
  set bterm [$block findBTerm "scan_out\[$port\]"]
  if {[[$bterm getNet] getName] ne [$bterm getName]} {
    $bterm disconnect
    $bterm connect [odb::dbNet_create $block [$bterm getName]]
  }
}
puts "scan: [dict size $ties] tie cells removed from the top's scan outputs"

# Split the core flops into ten chains by x, because eight held 1,252 flops each after the loop cut
set flops [lsort -integer -index 0 [dict get $flops_of core_clk]]
set groups {}
set chain_clocks {}
set core_chains 10
for {set k 0} {$k < $core_chains} {incr k} {
  lappend groups [lrange $flops [expr {$k * [llength $flops] / $core_chains}] \
    [expr {($k + 1) * [llength $flops] / $core_chains - 1}]]
  lappend chain_clocks core_clk
}
for {set p 0} {$p < 8} {incr p} {
  if {![llength [dict get $flops_of mac${p}_clk]]} {
    error "no scan flops on mac${p}_clk for chain [expr {42 + $p}]"
  }
  lappend groups [dict get $flops_of mac${p}_clk]
  lappend chain_clocks mac${p}_clk
}

# Order a chain's flops in bands, up the west half and down the east
proc serpentine {flops band} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 0] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order {}
  foreach half [list $west $east] upward {1 0} {
    set bands {}
    foreach flop $half {
      dict lappend bands [expr {int([lindex $flop 1] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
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
  return [lmap flop $order {lindex $flop 2}]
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
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain, QN to the next SI
# Note that every link inverts, because the kit's scan flop has only QN.
set band [expr {round(5.4 * $units_per_micron)}]
set manifest [open $build/scan_chains.txt w]
puts $manifest "# chain input output clock flops"
foreach port $top_chains group $groups clock $chain_clocks {
  set chain_flops [serpentine $group $band]

  # Check for one clock, so that no lockup latch is needed
  foreach name $chain_flops {
    if {[dict get $flop_clock $name] ne $clock} {
      error "chain $port mixes $clock with [dict get $flop_clock $name] at $name"
    }
  }

  # Drive the first SI from the input port
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set head [odb::dbNet_create $block "scan_in_${port}_buffered"]
  port_buffer "scan_in_buffer_$port" [$in_bterm getNet] $head $in_bterm

  # Link each flop's QN to the next flop's SI
  set previous $head
  set previous_inst ""
  set length 0.0
  foreach name $chain_flops {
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
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  port_buffer "scan_out_buffer_$port" $previous [$out_bterm getNet] $out_bterm

  puts $manifest "chain $port scan_in\[$port\] scan_out\[$port\] $clock [llength $chain_flops]"
  foreach name $chain_flops {
    puts $manifest $name
  }
  puts [format "scan: chain %d: %-9s %4d flops, %6.0f um between flops, from %s to %s" $port $clock \
    [llength $chain_flops] $length [lindex $chain_flops 0] [lindex $chain_flops end]]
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

# Repeat the long links, which leave the flops over the slew limit
puts "scan: repairing slew and capacitance on the chains"
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_dont_use {SDF*_ASAP7_75t_L DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L TIE*_ASAP7_75t_L}
estimate_parasitics -placement
repair_design -slew_margin 10

# Legalize the buffers
puts "scan: legalizing the new buffers"
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $build/5_scan.odb
