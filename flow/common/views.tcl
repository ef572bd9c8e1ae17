# Abstract and timing views

source $::env(FLOW_ROOT)/flow/common/session.tcl
set design $::env(VIEW_DESIGN)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Write the abstract, with the supply pins on the level's top supply layer
if {$corner eq "abstract"} {
  puts "views: reading $::env(VIEW_DB)"
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
  exit
}

# Read one corner alone, since a session with several gives every view the slow clock-to-output
set library [dict get {slow SS fast FF typical TT} $corner]
puts "views: reading $::env(VIEW_DB) at $library"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries $library
if {[info exists ::env(VIEW_MACROS)]} {
  read_liberty $::env(VIEW_MACROS)/fhr_port_$corner.lib
}
read_db $::env(VIEW_DB)

# Time the level from its own clocks, with no driving cell, which the model would count into every arc
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Give the clock pins the slew of the top's pin buffers, since the model keeps one clock latency
# whatever the slew. At an ideal edge the model read 14 ps less latency than the partition on the
# 62 ps that pass9's tree delivered at FF.
if {[info exists ::env(VIEW_CLOCK_SLEW)]} {
  set slew [dict get $::env(VIEW_CLOCK_SLEW) $corner]
  set_input_transition $slew [get_ports -quiet {core_clk mac_clk}]
  puts "views: clock pins at $slew ps of slew"
}

# Take the wires from the extracted parasitics of a routed level, otherwise from placement
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
  puts "views: $corner view from $::env(VIEW_SPEF), clocks propagated"
} else {
  set placed 1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      set placed 0
      break
    }
  }
  if {$placed} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
  } else {
    puts "views: cells are not placed, so the $corner view has no wire delay"
  }
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"
