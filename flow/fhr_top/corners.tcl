# Top slow and fast corners

source $::env(FLOW_ROOT)/flow/fhr_port/corners.tcl

# Open a database at both corners
proc open_top_corners {database {clock_tree_built 0}} {
  puts "Opening $database at the slow and fast corners"
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  read_corner_libraries
  foreach corner {slow fast} {
    read_liberty -corner $corner $::env(PORT_VIEWS)/fhr_port_$corner.lib
  }
  read_db $database
  set ::clock_tree_built $clock_tree_built
  read_top_constraints
}

# Read the constraints and settings
proc read_top_constraints {} {
  puts "Reading $::env(FUNC_SDC)"
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(FUNC_SDC)} error]
  set ::sdc_messages [sta::redirect_string_end]
  puts -nonewline $::sdc_messages
  if {$failed} {
    error $error
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
  set_dont_use {SDF*_ASAP7_75t_L DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L TIE*_ASAP7_75t_L}
}

# Reread the constraints after the tree, so that port delays count from the mean clock arrival
proc read_top_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_top_constraints
  set_wire_rc -clock -layer M5
}

# Set the wires before the budgets' reference registers are chosen, because a reference chosen
# without them sits off the mean arrival (14 ps on the routed partition's lane outputs). Set them
# again for the constraints' loads.
proc time_on_wires {source} {
  set_wires $source
  read_top_constraints_after_tree
  set_wires $source
}

# Read or estimate the wires
proc set_wires {source} {
  if {$source in {placement global_routing}} {
    estimate_parasitics -$source
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $source
    }
  }
}

# Repair hold at the top with a margin of its own. At the partition's 12 ps, the hold misses that
# global route left at +12.0 ps read -4.8 ps at FF on pass7's extracted wires. They were scan links
# between neighbouring registers of two clock branches, whose arrivals moved by up to 37 ps from the
# estimate to the routed wires.
proc repair_top_hold {} {
  set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin 20 -verbose
  set_dont_use $hold_buffers
}
