# Partition abstract and timing views

source $::env(FLOW_ROOT)/flow/common/session.tcl
set views $::env(PORT_VIEWS)
set corner $::env(VIEW_CORNER)

# Write the abstract, with the supply pins on M5
if {$corner eq "abstract"} {
  puts "views: reading $::env(PORT_DB)"
  read_db $::env(PORT_DB)
  write_abstract_lef -bloat_occupied_layers $views/fhr_port.lef
  puts "views: wrote $views/fhr_port.lef"
  exit
}

# Read one corner alone, since a session with several gives every view the slow clock-to-output
set library [dict get {slow SS fast FF typical TT} $corner]
puts "views: reading $::env(PORT_DB) at $library"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries $library
read_db $::env(PORT_DB)

# Time the partition from its own clocks, with no driving cell, which the model would count into every arc
read_sdc $::env(FLOW_ROOT)/flow/fhr_top/port_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
} else {
  puts "views: cells are not placed, so the $corner view has no wire delay"
}

write_timing_model -library_name fhr_port_$corner -cell_name fhr_port $views/fhr_port_$corner.lib
puts "views: wrote $views/fhr_port_$corner.lib"
