# Tree stage netlist and wire estimate

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/6_cts.odb 1

# Write the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_cts.v

# Write placement's wire estimate, one RC set for both corners
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $build/6_cts.spef
puts "tree_parasitics: wrote $build/6_cts.v and the wire estimate"
