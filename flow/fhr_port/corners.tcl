# Slow and fast corners

# Read both corners' Liberty, RVT and LVT only
# The SRAMs have a typical view alone, so it serves both corners.
proc read_corner_libraries {} {
  define_corners slow fast
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  foreach {corner code} {slow SS fast FF} {
    foreach vt {RVT LVT} {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${code}_nldm_${release}.lib.gz
      }
      read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    foreach macro {fakeram7_256x32 fakeram_256x64} {
      read_liberty -corner $corner $nldm/$macro.lib
    }
  }
}

# Open a database at both corners
proc open_corners {database {clock_tree_built 0}} {
  puts "Opening $database at the slow and fast corners"
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  read_corner_libraries
  read_db $database
  set ::clock_tree_built $clock_tree_built
  read_constraints
}

# Reread the constraints after the tree, so that port delays count from the mean clock arrival
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer M5
}

# Report setup and hold
proc report_corners {title} {
  puts "$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "  %-4s" $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      append line [format "  %s WNS %7.1f ps TNS %9.1f ps" $check $worst $total]
    }
    puts $line
  }
}

# Repair hold with 12 ps of margin, because flat timing takes about 5 ps and detailed routing 7 ps.
# Free the kit's hold buffers (HB*xp67) for this alone, since one does the work of about two plain buffers.
proc repair_hold {} {
  set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin 12 -verbose
  set_dont_use $hold_buffers
}

# Report the clock tree
proc report_clock_tree {} {
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner
    report_clock_latency -scenes $corner
  }
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    set kind [expr {[string match fakeram* $cell] ? "SRAMs" : ($cell eq "fhr_port" ? "partitions" : "registers")}]
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner clock]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $latest "$clock $corner"] || $time > [dict get $latest "$clock $corner"]} {
          dict set latest "$clock $corner" $time
        }
      }
    }
    $paths finish
    dict for {key time} $latest {
      dict lappend arrivals "$key $kind" $time
    }
  }
  foreach key [lsort [dict keys $arrivals]] {
    set times [lsort -real [dict get $arrivals $key]]
    set count [llength $times]
    puts [format "  %-28s %4d pins, arrival min %5.1f median %5.1f max %5.1f ps, spread %5.1f ps" $key $count \
      [lindex $times 0] [lindex $times [expr {$count / 2}]] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}
