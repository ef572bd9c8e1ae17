# Stage sessions

# Read one corner's Liberty, RVT and LVT only
proc read_libraries {corner} {
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x32 fakeram_256x64} {
    read_liberty $nldm/$macro.lib
  }
}

# Open a stage's database with its constraints and wire models
proc open_stage {database} {
  open_database $database
  read_constraints
}

# Read the libraries and a database
proc open_database {database} {
  puts "Opening $database"
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  read_libraries SS
  read_db $database
}

# Read the constraints for the checks
proc read_constraints {} {
  puts "Reading $::env(PORT_SDC)"
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(PORT_SDC)} error]
  set ::sdc_messages [sta::redirect_string_end]
  puts -nonewline $::sdc_messages
  if {$failed} {
    error $error
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M5 -clock M4-M5
    set_global_routing_layer_adjustment M2-M5 0.25
  }

  # Bar the fractional drives, as the platform does, and the flop without a scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

  # Keep flops, clock gates and ties on RVT
  set_dont_use {SDF*_ASAP7_75t_L DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L TIE*_ASAP7_75t_L}
}

# Put every supply pin, new cells' too, on its net
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Write a stage's database
proc save_stage {database} {
  write_db $database
  puts "Saved $database"
}

# Count cells by threshold voltage, taps and macros left out
proc report_vt_share {} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "Threshold voltage: RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d" \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / max($total, 1)}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / max($total, 1)}] \
    [dict get $counts SL]]
}
