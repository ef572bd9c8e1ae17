# Port partition floorplan

source $::env(FLOW_ROOT)/flow/common/session.tcl
open_database $::env(BUILD_DIR)/1_synth.odb

# Swap in scan flops before sizing
source $::env(FLOW_ROOT)/flow/fhr_port/scan_flops.tcl
read_constraints

set block [ord::get_db_block]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap a coordinate down onto a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the macros
set bank_names {}
set table_names {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend bank_names [$inst getName] }
    fakeram7_256x32 { lappend table_names [$inst getName] }
  }
}
set banks [lmap name [lsort -dictionary $bank_names] {$block findInst $name}]
set stream_table_name [lsearch -inline -glob -all $table_names "*stream*"]
set sequence_table_name [lsearch -inline -glob -all $table_names "*seq*"]
if {[llength $banks] != 4 || [llength $table_names] != 2 || [llength $stream_table_name] != 1 || [llength $sequence_table_name] != 1} {
  error "expected four queue banks, a stream table and a sequence table, found $bank_names $table_names"
}
set stream_table_name [lindex $stream_table_name 0]
set sequence_table_name [lindex $sequence_table_name 0]
set stream_table [$block findInst $stream_table_name]
set sequence_table [$block findInst $sequence_table_name]
puts "Queue banks: [lmap bank $banks {$bank getName}]"
puts "Tables: $stream_table_name, $sequence_table_name"

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set table_width [microns [[$stream_table getMaster] getWidth]]
set table_height [microns [[$stream_table getMaster] getHeight]]
puts [format "Cells %d, %.1f um2; macros %.1f um2" $cell_count $cell_area $macro_area]

# Size the core at 54% utilization and 1:1.5, no narrower than the bank row
# Estimate a tap every 50 um of each row and four endcaps.
set utilization 0.54
set aspect 1.5
set tap_distance 25.0
set tap_width 0.108
set edge_channel 6.0
set middle_channel 12.0
set bank_row_width [expr {4 * $bank_width + $middle_channel + 2 * $edge_channel}]
set width [expr {sqrt(($cell_area + $macro_area) / ($utilization * $aspect))}]
for {set pass 0} {$pass < 5} {incr pass} {
  set tap_density [expr {$tap_width * (1.0 / (2 * $tap_distance) + 4.0 / $width)}]
  set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_density)}]
  set width [expr {max(sqrt($core_area / $aspect), $bank_row_width)}]
}

# Round the core up to sites, tracks and row pairs
set core_width [expr {ceil($width / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / $core_width / 0.54) * 0.54}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Make the outline, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Place the queue banks on the north side as two back-to-back pairs
# Note that the kit's pins are on the west edge, so MY faces them east.
set spare [expr {$core_width - $bank_row_width}]
set bank_bottom [snap [expr {$core_top - $bank_height}] 0.048]
set bank_left [snap [expr {$core_left + $edge_channel + $spare / 2}] 0.054]
set second_pair_left [snap [expr {$bank_left + 2 * $bank_width + $middle_channel}] 0.054]
set bank_places [list \
  [list $bank_left R0] \
  [list [expr {$bank_left + $bank_width}] MY] \
  [list $second_pair_left R0] \
  [list [expr {$second_pair_left + $bank_width}] MY]]
foreach bank $banks place $bank_places {
  lassign $place x orient
  place_macro -macro_name [$bank getName] -location [list $x $bank_bottom] -orientation $orient
}

# Stand the tables upright in the west half, pins east
# Leave a 16 um strip west of them for the staging FIFO and a 10 um pin channel.
set halo 2.0
set logic_top [expr {$bank_bottom - $halo}]
set table_bottom [snap [expr {($core_bottom + $logic_top - $table_height) / 2}] 0.048]
set stream_left [snap [expr {$core_left + 16.0}] 0.054]
set sequence_left [snap [expr {$stream_left + $table_width + 10.0}] 0.054]
place_macro -macro_name $stream_table_name -location [list $stream_left $table_bottom] -orientation MY
place_macro -macro_name $sequence_table_name -location [list $sequence_left $table_bottom] -orientation MY
foreach inst [concat $banks $stream_table $sequence_table] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-40s %-3s (%.3f, %.3f) (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Take out the rows beside the banks, because write data buffers placed there crossed a bank on M2,
# which has no tracks (1,079 global-route overflows)
set removed 0
foreach row [[ord::get_db_block] getRows] {
  if {[microns [[$row getBBox] yMax]] > $logic_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "  $removed rows beside the banks removed"

# Place taps 25 um apart, inside the kit's 30 um
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins in groups along the edges
# Silence the note for each pin moved onto its track.
suppress_message PPL 70
proc place_pin_row {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    error "no pins for the $edge edge"
  }
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    if {$edge in {west east}} {
      set x [expr {$edge eq "west" ? 0.0 : [microns [$die xMax]]}]
      place_pin -pin_name $name -layer M4 -location [list $x $along] -pin_size {0.2 0.024} -force_to_die_boundary
    } else {
      set y [expr {$edge eq "south" ? 0.0 : [microns [$die yMax]]}]
      place_pin -pin_name $name -layer M5 -location [list $along $y] -pin_size {0.024 0.2} -force_to_die_boundary
    }
    incr index
  }
  puts [format "  %-5s %3d pins from %.2f to %.2f um" $edge $count $from $to]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# Place MAC pins west and lane pins east
set pin_pitch 0.192
set logic_middle [expr {($core_bottom + $logic_top) / 2}]
set mac_pins [port_names {rx_* mac_clk mac_rst_n}]
set lane_pins [port_names {lane_*}]
set half [expr {[llength $mac_pins] * $pin_pitch / 2}]
place_pin_row $mac_pins west [expr {$logic_middle - $half}] [expr {$logic_middle + $half}]
set half [expr {[llength $lane_pins] * $pin_pitch / 2}]
place_pin_row $lane_pins east [expr {$logic_middle - $half}] [expr {$logic_middle + $half}]

# Spread the spine side in thirds
set third [expr {$core_width / 3}]
place_pin_row [port_names {xbi_*}] south $core_left [expr {$core_left + $third}]
place_pin_row [port_names {cfg_* core_clk core_rst_n}] south [expr {$core_left + $third}] [expr {$core_left + 2 * $third}]
place_pin_row [port_names {xbo_* qcr_*}] south [expr {$core_left + 2 * $third}] $core_right

# Put the test pins on the outer side
set channel_left [expr {$bank_left + 2 * $bank_width}]
place_pin_row [port_names {scan_* test_mode}] north [expr {$channel_left + 1.0}] [expr {$second_pair_left - 1.0}]

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "  unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins have no place"
}

# Spread the tie cells to their loads
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H

# Report the outline
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    incr taps
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
  $die_width $die_height [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "Floorplan: cells %.0f um2, taps %d (%.0f um2), macros %.0f um2, utilization %.1f%%" \
  $cell_area $taps $tap_area $macro_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

save_stage $::env(BUILD_DIR)/2_floorplan.odb
