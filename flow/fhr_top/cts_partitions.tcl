# Top clock tree, gated trees, balance and hold

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/6_1_cts.odb 1

# Read the partition's own insertion at each corner, pin to registers, from its views. The partition's
# registers are taken to clock at the middle of the view's shortest and longest clock path.
proc view_insertion {corner pin} {
  set stream [open $::env(PORT_VIEWS)/fhr_port_$corner.lib]
  set view [read $stream]
  close $stream
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "pin\\(\"$pin\"\\).*?timing_type : $type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $view -> time]} {
      error "no $type on $pin in the partition's $corner view"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}
set insertion [dict create]
foreach corner {slow fast} {
  foreach pin {core_clk mac_clk} {
    dict set insertion $corner $pin [view_insertion $corner $pin]
  }
  puts [format "Partition insertion at %s: core_clk %.1f ps, mac_clk %.1f ps" $corner \
    [dict get $insertion $corner core_clk] [dict get $insertion $corner mac_clk]]
}

# Build the trees behind the clock gates without dummy loads, because in run trial4 the tree builder
# crashed in placeDummyCell in a second session until it was given -dont_use_dummy_load.
set block [ord::get_db_block]
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
      lappend gated [$net getName]
    }
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $gated " "] -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -no_insertion_delay -repair_clock_nets \
  -dont_use_dummy_load
detailed_placement
estimate_parasitics -placement

# Latest rising clock arrival at a pin, at one corner
proc pin_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the top's core clock registers, by the net that drives them
proc core_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match SDF* $master] || [string match DFF* $master])} continue
    if {[string match u_ingress* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] [$inst getName]/CLK
  }
  return $leaves
}

# Mean arrival of each leaf net
proc leaf_arrivals {leaves corner} {
  set arrivals [dict create]
  dict for {net pins} $leaves {
    dict set arrivals $net [mean [lmap pin $pins {pin_arrival [sta::find_pin $pin] $corner}]]
  }
  return $arrivals
}

# Mean arrival of the top's core clock registers
proc top_mean {corner} {
  set times {}
  dict for {net pins} [core_leaves] {
    foreach pin $pins {
      lappend times [pin_arrival [sta::find_pin $pin] $corner]
    }
  }
  return [mean $times]
}

# Put a delay buffer in front of some loads of a net. Names are looked up as they stand, since many
# hold brackets that a pattern would read as a bus. A single pin that is far early gets a hold buffer,
# which is slower.
proc delay_loads {net loads name {early 0}} {
  set loads [lmap load $loads {sta::find_pin $load}]
  set cell BUFx4_ASAP7_75t_R
  if {[llength $loads] == 1 && $early > 100.0} {
    set cell HB4xp67_ASAP7_75t_R
  }
  set buffer [insert_buffer -buffer_cell $cell -net [sta::find_net $net] -load_pins $loads -buffer_name $name]
  return [get_full_name $buffer]
}

# Free the hold buffer for the delays
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]

# Clock pins below a clock gate
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

# Move each clock gate one level up its branch while its registers clock more than 25 ps after the
# free registers' median at SS, since the gate and its own tree are slower than the two levels
# that it was hung above
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::worst_slack_cmd max
  set gated_pins {}
  set gate_times [dict create]
  foreach gate $gates {
    set pins [gate_registers $gate]
    lappend gated_pins {*}$pins
    if {[llength $pins]} {
      dict set gate_times [$gate getName] [mean [lmap pin $pins {pin_arrival [sta::find_pin $pin] slow}]]
    }
  }
  set free {}
  dict for {net pins} [core_leaves] {
    foreach pin $pins {
      if {$pin ni $gated_pins} {
        lappend free [pin_arrival [sta::find_pin $pin] slow]
      }
    }
  }
  set free [lsort -real $free]
  set median [lindex $free [expr {[llength $free] / 2}]]
  set moved 0
  dict for {name time} $gate_times {
    if {$time - $median <= 25.0} continue
    set gate [$block findInst $name]
    set clock [[$gate findITerm CLK] getNet]
    set above $clock
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set above [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$above eq $clock || [regexp {^clock_trunk} [$above getName]]} continue

    # Leave a gate where it is when the net above already drives 12 loads. In run trial11 a second
    # pass hung 24 gates on two such nets, which slowed the 1,000 registers below them by about 80 ps
    # and set the balance's target there.
    set loads 0
    foreach iterm [$above getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 12} continue
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $above
    incr moved
  }
  puts [format "Gate pass %d: free registers' median %.1f ps at SS, gated from %.1f to %.1f ps, %d gates moved up" \
    $pass $median [tcl::mathfunc::min {*}[dict values $gate_times]] [tcl::mathfunc::max {*}[dict values $gate_times]] $moved]
  if {!$moved} break
  estimate_parasitics -placement
}

# Latest register arrival below a clock net at SS, through buffers and clock gates
proc latest_below {net} {
  set name [$net getName]
  if {[dict exists $::latest_memo $name]} {
    return [dict get $::latest_memo $name]
  }
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set time ""
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        set time [latest_below $output]
      }
    } elseif {[dict exists $::register_times [$inst getName]/CLK]} {
      set time [dict get $::register_times [$inst getName]/CLK]
    }
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  dict set ::latest_memo $name $latest
  return $latest
}

# Delay every branch below a net whose registers all clock more than 25 ps before the target, as
# high in the tree as it can go, with a buffer for each 40 ps that it is early, and go down into the
# others
proc balance_below {net target} {
  set delayed 0
  set direct {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output eq "NULL"} continue
      set latest [latest_below $output]
      if {$latest eq ""} continue
      if {$target - $latest > 25.0} {
        for {set count 0} {$count < max(1, int(($target - $latest - 5.0) / 40.0))} {incr count} {
          delay_loads [[$iterm getNet] getName] [list [$iterm getName]] clock_delay
          incr delayed
        }
      } else {
        incr delayed [balance_below $output $target]
      }
    } elseif {[dict exists $::register_times [$inst getName]/CLK]} {
      lappend direct [$inst getName]/CLK
    }
  }
  if {[llength $direct]} {
    set latest [tcl::mathfunc::max {*}[lmap pin $direct {dict get $::register_times $pin}]]
    if {$target - $latest > 25.0} {
      delay_loads [$net getName] $direct leaf_delay
      incr delayed
    }
  }
  return $delayed
}

# Find the branches fed from the trunk, through the repair's wire buffers on the way. The critical
# branch hangs on the central tree, so the balance reaches it through the central branch, and a walk
# from its own root as well would delay it twice.
set trunk_branches {}
foreach branch {central critical east west} {
  set root [$block findInst ${branch}_clock_buffer]
  if {$root eq "NULL"} continue
  set hung 0
  set net [[$root findITerm A] getNet]
  while {$net ne "NULL" && !$hung} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set hung [regexp {^(central|critical|east|west)_clock_buffer$} [$driver getName]]
    set net [[$driver findITerm A] getNet]
  }
  if {!$hung} {
    lappend trunk_branches $branch
  }
}
puts "Branches fed from the trunk: [join $trunk_branches {, }]"

# Balance the top's registers at SS against the 98th percentile of their arrivals, so that a few late
# leaves don't delay every other branch. A delay buffer adds about 30 to 40 ps, so a branch within
# 25 ps of the target is left as it is. The target follows the percentile down but not up. A delay
# buffer in front of a large sub-tree unloads the net above it, which took the latest register from
# 683.5 to 666.2 ps in run trial8, while a branch that overshoots would raise the target pass after
# pass.
set target ""
for {set pass 1} {$pass <= 10} {incr pass} {
  sta::worst_slack_cmd max
  set ::register_times [dict create]
  dict for {net pins} [core_leaves] {
    foreach pin $pins {
      dict set ::register_times $pin [pin_arrival [sta::find_pin $pin] slow]
    }
  }
  set times [lsort -real [dict values $::register_times]]
  set latest [lindex $times [expr {int([llength $times] * 0.98)}]]
  if {$target eq "" || $latest < $target} {
    set target $latest
  }
  set ::latest_memo [dict create]
  set delayed 0
  foreach branch $trunk_branches {
    incr delayed [balance_below [$block findNet ${branch}_clock] $target]
  }
  puts [format "Balance pass %d: registers from %.1f to %.1f ps at SS, target %.1f ps, %d delay buffers" $pass \
    [lindex $times 0] [lindex $times end] $target $delayed]
  if {!$delayed} break
  estimate_parasitics -placement
}

# Trim each leaf net of the top's registers to the 95th percentile of their arrival at SS. The delay
# buffers above move whole sub-trees in steps of 35 to 40 ps and leave them up to 25 ps apart, while
# the registers of a leaf clock within 2 ps of each other. A leaf's driver is resized one step a pass,
# about 5 to 10 ps, and a leaf more than 30 ps early, or more than 12 ps early at the smallest size,
# gets a BUFx4 in front of its driver. The target sits near the latest leaves because a larger driver
# loads the net above it and slows its siblings, so leaves are mostly slowed. A leaf may turn back
# once, which keeps it from swapping between two sizes.
# Size up a leaf whose registers see over 55 ps of clock slew at SS in the same passes, and never size
# it below that again. A slew repair after the trim sized up 70 leaves and took the registers from
# 657.1 to 684.2 ps at the trim's end to 642.0 to 686.4 ps (run trial20).
# Resize a leaf's trim delay before its driver, from BUFx4 to BUFx12. A BUFx4 in front of a BUFx12f
# or BUFx16f, whose input is 2.2 fF against 1.1 fF on a BUFx12, added 37 to 59 ps at SS, and every
# register that it left later than 672 ps sat under a driver already at the largest size (run
# trial20).
set leaf_sizes [lmap size {4 5 6f 8 10 12 12f 16f} {format BUFx%s_ASAP7_75t_R $size}]
set delay_sizes [lmap size {4 5 8 10 12} {format BUFx%s_ASAP7_75t_R $size}]
set trim_target ""
set last_steps [dict create]
set floors [dict create]
for {set pass 1} {$pass <= 16} {incr pass} {
  sta::worst_slack_cmd max
  set leaf_times [dict create]
  set leaf_slews [dict create]
  dict for {net pins} [core_leaves] {
    dict set leaf_times $net [lmap pin $pins {pin_arrival [sta::find_pin $pin] slow}]
    dict set leaf_slews $net [tcl::mathfunc::max {*}[lmap pin $pins {get_property [sta::find_pin $pin] slew_max}]]
  }
  set times [lsort -real [concat {*}[dict values $leaf_times]]]
  if {$trim_target eq ""} {
    set trim_target [lindex $times [expr {int([llength $times] * 0.95)}]]
  }

  # Choose the delays and sizes first, because a size changed in the database leaves the estimated
  # wires stale and the buffer insertion refuses to run on them
  set delays {}
  set swaps {}
  set sized_up 0
  set delays_resized 0
  dict for {name values} $leaf_times {
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set size [lsearch -exact $leaf_sizes [[$driver getMaster] getName]]
    if {[dict get $leaf_slews $name] > 55.0 && $size >= 0 && $size < [llength $leaf_sizes] - 1} {
      dict set floors $name [expr {$size + 1}]
      lappend swaps [list $driver [lindex $leaf_sizes [expr {$size + 1}]]]
      incr sized_up
      continue
    }
    set floor [expr {[dict exists $floors $name] ? [dict get $floors $name] : 0}]
    set offset [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 - $trim_target}]
    if {abs($offset) <= 4.0} continue

    # Find the trim delay in front of the driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set delay ""
    if {$input_net ne "NULL"} {
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [string match trim_delay* [[$iterm getInst] getName]]} {
          set delay [$iterm getInst]
        }
      }
    }
    set delay_size [expr {$delay eq "" ? -1 : [lsearch -exact $delay_sizes [[$delay getMaster] getName]]}]

    if {$offset < -30.0 || ($offset < -12.0 && $size >= 0 && $size <= $floor && $delay_size <= 0)} {
      if {$input_net ne "NULL"} {
        lappend delays [list [$input_net getName] [list [$input getName]]]
      }
      continue
    }
    if {$size < 0 && $delay_size < 0} continue
    set step [expr {$offset > 0 ? 1 : -1}]
    set turns 0
    if {[dict exists $last_steps $name]} {
      lassign [dict get $last_steps $name] last turns
      if {$last * $step < 0} {
        if {$turns} continue
        set turns 1
      }
    }
    set new_delay [expr {$delay_size + $step}]
    if {$delay_size >= 0 && $new_delay >= 0 && $new_delay < [llength $delay_sizes]} {
      lappend swaps [list $delay [lindex $delay_sizes $new_delay]]
      incr delays_resized
    } else {
      if {$size < 0} continue
      set new_size [expr {max($floor, min([llength $leaf_sizes] - 1, $size + $step))}]
      if {$new_size == $size} continue
      lappend swaps [list $driver [lindex $leaf_sizes $new_size]]
    }
    dict set last_steps $name [list $step $turns]
  }

  foreach delay $delays {
    delay_loads {*}$delay trim_delay
  }
  foreach swap $swaps {
    lassign $swap driver size
    $driver swapMaster [[ord::get_db] findMaster $size]
  }
  puts [format "Trim pass %d: registers from %.1f to %.1f ps at SS, target %.1f ps, %d leaves resized (%d for slew, %d at their delay), %d delayed" \
    $pass [lindex $times 0] [lindex $times end] $trim_target [llength $swaps] $sized_up $delays_resized \
    [llength $delays]]
  if {![llength $swaps] && ![llength $delays]} break
  estimate_parasitics -placement
}

# Size up each leaf driver whose registers still see over 55 ps of clock slew at SS on placement's
# wires. Leaves slowed by the trim reached 145 ps at TT on trial8's routed wires, against sign-off's
# 60 ps.
set largest [lindex $leaf_sizes end]
for {set pass 1} {$pass <= 8} {incr pass} {
  sta::worst_slack_cmd max
  set swaps {}
  set left 0
  dict for {name pins} [core_leaves] {
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property [sta::find_pin $pin] slew_max}]]
    if {$slew <= 55.0} continue
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set size [expr {$driver eq "" ? -1 : [lsearch -exact $leaf_sizes [[$driver getMaster] getName]]}]
    if {$size < 0 || [lindex $leaf_sizes $size] eq $largest} {
      incr left
      continue
    }
    lappend swaps [list $driver [lindex $leaf_sizes [expr {$size + 1}]]]
  }
  foreach swap $swaps {
    lassign $swap driver size
    $driver swapMaster [[ord::get_db] findMaster $size]
  }
  puts [format "Slew pass %d: %d leaves sized up, %d over 55 ps that can't be" $pass [llength $swaps] $left]
  if {![llength $swaps]} break
  estimate_parasitics -placement
}

# Partition registers' arrival, clock pin plus the view's insertion, less the top's registers' mean
proc partition_offsets {corner pin insertion} {
  sta::worst_slack_cmd max
  set offsets [dict create]
  set reference [top_mean $corner]
  foreach partition [get_cells -filter "ref_name == fhr_port" *] {
    set name [get_full_name $partition]
    set time [pin_arrival [get_pins $name/$pin] $corner]
    dict set offsets $name [expr {$time + [dict get $insertion $corner $pin] - $reference}]
  }
  return $offsets
}

# Delay each partition's core clock pin while its registers clock more than 20 ps before the top's
# mean at SS, ahead of the pin's own buffer so that the pin keeps its sharp edge. A buffer moves them about 40 ps, so they end within 20 ps of it. Partitions that are
# late by more than 30 ps delay both branches of the top's registers instead.
for {set pass 1} {$pass <= 12} {incr pass} {
  set offsets [partition_offsets slow core_clk $insertion]
  set changed 0
  dict for {name offset} $offsets {
    puts [format "  %s registers %+.1f ps from the top's mean at SS" $name $offset]
  }
  if {[tcl::mathfunc::min {*}[dict values $offsets]] > 30.0} {
    foreach branch $trunk_branches {
      set pin [[$block findInst ${branch}_clock_buffer] findITerm A]
      delay_loads [[$pin getNet] getName] [list [$pin getName]] register_delay
    }
    set changed 1
  } else {
    dict for {name offset} $offsets {
      if {$offset < -20.0} {
        set pin [[$block findInst ${name}_core_clock_buffer] findITerm A]
        delay_loads [[$pin getNet] getName] [list [$pin getName]] ${name}_clock_delay [expr {-$offset}]
        set changed 1
      }
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# Delay the early side of each MAC clock while partition p's registers and its ingress slice's
# registers clock more than 40 ps apart at SS or at FF. A delay on the partition's side goes ahead of
# its pin buffer. A buffer that drove the long wire to the pin moved it about 90 ps, so a bound of
# 10 ps made the two sides take turns. The slice's
# delays are cells and the partition's side is mostly wire, which is slower at FF relative to SS, so
# the side to delay is chosen by the sum of the two corners' offsets.
set mac_ports {}
for {set p 0} {$p < 8} {incr p} {
  if {[$block findInst mac${p}_slice_clock_buffer] ne "NULL"} {
    lappend mac_ports $p
  }
}
for {set pass 1} {$pass <= 12 && [llength $mac_ports]} {incr pass} {
  sta::worst_slack_cmd max
  set changed 0
  foreach p $mac_ports {
    set offsets {}
    foreach corner {slow fast} {
      set times {}
      foreach inst [$block getInsts] {
        if {[string match u_ingress${p}/* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
          lappend times [pin_arrival [sta::find_pin [$inst getName]/CLK] $corner]
        }
      }
      set slice [mean [lsearch -all -inline -not $times {}]]
      set partition [expr {[pin_arrival [get_pins u_port$p/mac_clk] $corner] + [dict get $insertion $corner mac_clk]}]
      lappend offsets [expr {$partition - $slice}]
    }
    lassign $offsets slow fast
    puts [format "  mac%d_clk: partition %+.1f ps from its slice at SS, %+.1f ps at FF" $p $slow $fast]
    if {max(abs($slow), abs($fast)) <= 40.0} continue
    if {$slow + $fast > 0} {
      set pin [[$block findInst mac${p}_slice_clock_buffer] findITerm A]
      delay_loads [[$pin getNet] getName] [list [$pin getName]] mac${p}_slice_delay $slow
    } else {
      set pin [[$block findInst u_port${p}_mac_clock_buffer] findITerm A]
      delay_loads [[$pin getNet] getName] [list [$pin getName]] mac${p}_partition_delay [expr {-$slow}]
    }
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Time with the built tree, port delays counted from the registers' mean clock arrival
time_on_wires placement
report_clock_tree
foreach corner {slow fast} {
  set offsets [partition_offsets $corner core_clk $insertion]
  puts [format "Partitions' registers at %s: %s" $corner [join [lmap {name offset} $offsets {
    format "%s %+.1f" $name $offset
  }] ", "]]
}
report_corners "Clock tree built, before repair"

# Partitions' input and clock pins
set partitions [get_cells -filter "ref_name == fhr_port" *]
set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
set partition_core_pins [get_pins -of_objects $partitions -filter "name == core_clk"]
set partition_mac_pins [get_pins -of_objects $partitions -filter "name == mac_clk"]
set partition_clock_pins [concat $partition_core_pins $partition_mac_pins]

# Report the worst hold into the partitions
proc report_partition_hold {title} {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $::partition_inputs] 0]
    puts [format "Hold into the partitions at %s, %s: %.1f ps to %s" $corner $title [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Repair hold at both corners with a margin. Paths into the partitions get 8 ps more than the rest,
# through a hold uncertainty on the partitions' clock pins in this session alone, because the
# partition's view hid a 16.1 ps hold miss in run pass3 that flat timing showed. A pin's uncertainty
# replaces the clock's, so the pins carry the clock's setup figure too.
report_partition_hold "clock's uncertainty"
set_clock_uncertainty -setup 33 $partition_core_pins
set_clock_uncertainty -setup 77 $partition_mac_pins
set_clock_uncertainty -hold 16 $partition_clock_pins
report_partition_hold "16 ps on the partitions' pins"
repair_hold
report_partition_hold "16 ps on the partitions' pins, after repair"
unset_clock_uncertainty -setup -hold $partition_clock_pins

# Legalize the hold buffers. Those of a partition's scan input start at its pin on the die edge,
# beside the partition's outer side, where there are no rows, so they may move up to 150 um to the
# nearest channel.
detailed_placement -max_displacement {150 60}
check_placement -verbose
estimate_parasitics -placement
report_corners "Clock tree built, after repair"
report_partition_hold "clock's uncertainty, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the registers' clock slew, which sign-off limits to 60 ps at TT on the routed wires
set worst 0
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 60} {
    incr over
  }
}
puts [format "Register clock slew at SS: worst %.1f ps, %d pins over 60 ps" $worst $over]

connect_supplies
save_stage $build/6_cts.odb
report_design_area
report_vt_share
