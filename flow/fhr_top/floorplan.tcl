# Top floorplan

source $::env(FLOW_ROOT)/flow/common/session.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)

# Read the design
puts "floorplan: reading the netlist"
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PORT_VIEWS)/fhr_port.lef
source $platform/liberty_suppressions.tcl
read_libraries SS
read_liberty $::env(PORT_VIEWS)/fhr_port_slow.lib
read_verilog $build/synth.v
link_design fhr_top

# Swap in scan flops
source $::env(FLOW_ROOT)/flow/fhr_port/scan_flops.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_port(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  error "floorplan: found [dict size $partitions] partitions, expected 8"
}
set master [[dict get $partitions 0] getMaster]
set port_width [ord::dbu_to_microns [$master getWidth]]
set port_height [ord::dbu_to_microns [$master getHeight]]
puts "floorplan: partition $port_width x $port_height um"

# Size the die from two rows of four partitions and the spine
# Put the partitions' outer sides on the core edges, so that no strip of rows is cut off from the grid.
set channel 10.0
set spine 120.0
set side 8.0
set outer_gap 2.16
set die_width [expr {4 * $port_width + 3 * $channel + 2 * $side}]

# Put the north row where rows and M4 and M5 tracks meet
set north_y [expr {$outer_gap + ceil(($port_height + $spine) / 2.16) * 2.16}]
set core_height [expr {ceil(($north_y - $outer_gap + $port_height) / 0.27 - 1e-6) * 0.27}]
set die_height [expr {$core_height + 2 * $outer_gap}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Keep the rows clear of the pins
set core_inset 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $outer_gap [expr {$die_width - $core_inset}] [expr {$die_height - $outer_gap}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions facing the spine
dict for {index inst} $partitions {
  set column [expr {$index % 4}]
  set x [expr {$side + $column * ($port_width + $channel)}]
  if {$index < 4} {
    set y $north_y
    set orient R0
  } else {
    set y $outer_gap
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Keep-out for the monitor and sensor
set keepout_x [expr {$die_width / 3.0}]
set keepout_y [expr {$die_height / 2.0}]
set keepout [list [expr {$keepout_x - 20}] [expr {$keepout_y - 30}] [expr {$keepout_x + 20}] [expr {$keepout_y + 30}]]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f, cells and M1 to M7" {*}$keepout]

# Split the rows that cross the keep-out, since the tap inserter cuts rows around macros alone
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($x1 - $row_x1) / $site_width}]
  set east_x [expr {$row_x1 + int(ceil(double($x2 - $row_x1) / $site_width)) * $site_width}]
  set east_sites [expr {($row_x2 - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}

# Place a pin group along an edge
proc place_group {side layer pins start end} {
  set die [[ord::get_db_block] getDieArea]
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set pitch [ord::dbu_to_microns $step]
  set origin [ord::dbu_to_microns $origin]
  set tracks [expr {int(abs($end - $start) / $pitch / [llength $pins])}]
  set spacing [expr {max(1, $tracks) * $pitch * ($end > $start ? 1 : -1)}]
  set first [expr {($start + $end) / 2.0 - $spacing * ([llength $pins] - 1) / 2.0}]
  set first [expr {$origin + round(($first - $origin) / $pitch) * $pitch}]
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  foreach pin $pins {
    switch $side {
      west  { set location [list 0.1 $first]; set size [list 0.2 $width] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.1}] $first]; set size [list 0.2 $width] }
      south { set location [list $first 0.1]; set size [list $width 0.2] }
      north { set location [list $first [expr {[ord::dbu_to_microns [$die yMax]] - 0.1}]]; set size [list $width 0.2] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set first [expr {$first + $spacing}]
  }
}

# List a bus from its top bit down
proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} { lappend bits "$name\[$i\]" }
  return $bits
}

# Place ingress pins on the west
set north_top [expr {$north_y + $port_height}]
set south_top [expr {$outer_gap + $port_height}]
set band [expr {$port_height / 4.0}]
for {set p 0} {$p < 8} {incr p} {
  set top [expr {($p < 4 ? $north_top : $south_top) - ($p % 4) * $band}]
  set pins [concat mac${p}_clk mac${p}_rst_n rx${p}_tvalid rx${p}_tready rx${p}_tlast \
    [bus rx${p}_tkeep 8] [bus rx${p}_tdata 64]]
  place_group west M6 $pins $top [expr {$top - $band}]
}
puts "floorplan: ingress pins placed on the west edge"

# Place lane and status pins on the east
for {set p 0} {$p < 8} {incr p} {
  set top [expr {($p < 4 ? $north_top : $south_top) - ($p % 4) * $band}]
  set pins [concat lane${p}_tvalid lane${p}_tready lane${p}_tlast [bus lane${p}_tdest 4] \
    [bus lane${p}_tkeep 8] [bus lane${p}_tdata 64]]
  place_group east M6 $pins $top [expr {$top - $band}]
}
set spine_middle [expr {$die_height / 2.0}]
place_group east M6 [concat status_valid status_ready [bus status_data 32]] \
  [expr {$spine_middle + $band / 2}] [expr {$spine_middle - $band / 2}]
puts "floorplan: lane and status pins placed on the east edge"

# Place partition chains on the outer sides
dict for {index inst} $partitions {
  set side_name [expr {$index < 4 ? "north" : "south"}]
  for {set chain 0} {$chain < 4} {incr chain} {
    foreach direction {in out} {
      set box [[$inst findITerm "scan_${direction}\[$chain\]"] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_group $side_name M5 [list "scan_${direction}\[[expr {4 * $index + $chain}]\]"] $x $x
    }
  }
}

# Place clock, reset and test pins
set pins {}
for {set chain 32} {$chain < 42} {incr chain} { lappend pins "scan_in\[$chain\]" }
lappend pins core_clk core_rst_n test_mode scan_en
for {set chain 32} {$chain < 42} {incr chain} { lappend pins "scan_out\[$chain\]" }
set centre [expr {$die_width / 2.0}]
place_group south M5 $pins [expr {$centre - 4.5}] [expr {$centre + 4.5}]

# Place slice chains 42 to 49 in the westmost south channel
set pins {}
for {set chain 42} {$chain < 50} {incr chain} { lappend pins "scan_in\[$chain\]" }
for {set chain 42} {$chain < 50} {incr chain} { lappend pins "scan_out\[$chain\]" }
set channel_west [ord::dbu_to_microns [[[dict get $partitions 4] getBBox] xMax]]
set channel_east [ord::dbu_to_microns [[[dict get $partitions 5] getBBox] xMin]]
place_group south M5 $pins [expr {$channel_west + 1.0}] [expr {$channel_east - 1.0}]
puts "floorplan: scan, clock, reset and test pins placed on the north and south edges"

# Insert taps 25 um apart, inside the kit's 30 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
puts "floorplan: [llength [get_cells -filter {ref_name == TAPCELL_ASAP7_75t_R}]] taps"

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
