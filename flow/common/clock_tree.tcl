# Clock tree taps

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
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          # Dummy loads that balance the tree have no output net
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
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

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach net $leaves {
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
  return $best
}
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}
