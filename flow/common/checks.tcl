# Placement gate checks

# Fail on constraint warnings
proc check_constraint_warnings {} {
  set failures 0
  foreach line [split $::sdc_messages "\n"] {
    if {[regexp {\[WARNING (STA-\d+)\]} $line]} {
      puts "FAIL constraints: $line"
      incr failures
    }
  }
  return $failures
}

# Fail on unconstrained endpoints, unclocked registers, loops and inputs without a delay
# Let the asynchronous resets lack an input delay, since set_max_delay bounds them.
proc check_constrained {asynchronous_inputs} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  set failures 0
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)} $line -> section]} {
      if {![string match "*missing set_input_delay*" $section]} {
        puts "FAIL constrained: $section"
        incr failures
      }
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
      if {![string match "*missing set_input_delay*" $section] || $name ni $asynchronous_inputs} {
        puts "FAIL constrained: $section $name"
        incr failures
      }
    }
  }
  return $failures
}

# Check the macros
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set failures 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FAIL macro: $name is [$inst getPlacementStatus], not fixed"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macro: $name lies outside the core"
      incr failures
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "FAIL macro: $name is off the manufacturing grid"
      incr failures
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set ob [$other getBBox]
      if {[$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
        puts "FAIL macro: $name overlaps [$other getName]"
        incr failures
      }
    }
  }
  puts "Macros checked: [llength $macros]"
  return $failures
}

# Check the supplies
# Check the grid as in floorplanning, because the cells are not on their rows yet.
proc check_supplies {} {
  set block [ord::get_db_block]
  set failures 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        incr failures
      }
    }
  }
  foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name -floorplanning} message]} {
      puts "FAIL supply: $name grid: $message"
      incr failures
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name {VDD VSS} {
      set vias 0
      foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} continue
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[[$via getBottomLayer] getName] ne "M4"} continue
          if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
            incr vias
          }
        }
      }
      if {$vias == 0} {
        puts "FAIL supply: [$inst getName] has no via on its $name bars"
        incr failures
      } else {
        puts "  [$inst getName] $name: $vias vias to M5"
      }
    }
  }
  return $failures
}
