# Top power grid

set build $::env(TOP_BUILD)

puts "pdn: reading the floorplan"
read_db $build/2_floorplan.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid with M8 and M9 mesh
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
# Centre a pair of M8 straps on the partitions' pins (y 71.0 and 330.2 um), because drop analysis
# feeds each partition's current in there.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 19.936 -offset 7.478
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Space the M5 to M8 cuts 78 nm apart, since pdngen's 34 nm breaks the deck's V6 spacing. Keep seven
# rows of cuts, since a full stack leaves M6 pads 1.5 um tall, over the deck's 640 nm (M6.W.2, V7.M7.EN.1).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
# Space the M8 to M9 cuts wider than pdngen's default, which breaks the deck's via spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Put an M7 strap on each partition supply pin
# Align the straps with the pins' outer edges (VSS ends at 1.44 um, VDD starts at 1.512 um, every
# 5.4 um). Seventeen pairs keep the last strap off the channel.
define_pdn_grid -name partitions -macro -cells fhr_port -grid_over_boundary -halo {2 2 2 2} \
  -starts_with GROUND
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.072 -pitch 5.4 -offset 1.168 \
  -number_of_straps 17

# Stack V5, an M6 pad and V6 from each pin to its strap every 10.8 um, centred 68.85 um from the edge
# Draw the stacks on M6 stripes and cut them to pads later, because pdngen never joins a pin to a
# strap that runs along it.
add_pdn_stripe -grid partitions -layer M6 -width 0.544 -spacing 0.072 -pitch 10.8 -offset 3.742
# Fit two columns of V5 cuts in the 0.12 um pin, 33 nm apart as the deck allows
add_pdn_connect -grid partitions -layers {M5 M6} -cut_pitch {0.057 0.078}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

puts "pdn: building the grid"
pdngen

# Layers of a via
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Cut the M6 stripes down to pads
proc cut_stripes_to_pads {net_name min_length} {
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set pads 0
  set dropped 0
  foreach swire [[$block findNet $net_name] getSWires] {
    set stripes {}
    set lower {}
    set upper {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        switch -- [via_layers $box] {
          {M5 M6} { lappend lower $box }
          {M6 M7} { lappend upper $box }
        }
      } elseif {[$box getTechLayer] eq $m6 && [$box getDX] >= $min_length} {
        lappend stripes $box
      }
    }

    foreach stripe $stripes {
      set x0 [$stripe xMin]
      set y0 [$stripe yMin]
      set x1 [$stripe xMax]
      set y1 [$stripe yMax]
      set on_stripe {}
      foreach via [concat $lower $upper] {
        if {[$via xMin] >= $x0 && [$via xMax] <= $x1 && [$via yMin] >= $y0 && [$via yMax] <= $y1} {
          lappend on_stripe $via
        }
      }

      # Pad each V5 and V6 pair that overlaps in x
      set stacked {}
      foreach top $on_stripe {
        if {[lsearch -exact $upper $top] < 0} continue
        foreach bottom $on_stripe {
          if {[lsearch -exact $lower $bottom] < 0} continue
          if {[$bottom xMax] <= [$top xMin] || [$bottom xMin] >= [$top xMax]} continue
          set pad_x0 [expr {min([$bottom xMin], [$top xMin])}]
          set pad_x1 [expr {max([$bottom xMax], [$top xMax])}]
          odb::dbSBox_create $swire $m6 $pad_x0 $y0 $pad_x1 $y1 STRIPE
          lappend stacked $bottom $top
          incr pads
        }
      }

      foreach via $on_stripe {
        if {[lsearch -exact $stacked $via] < 0} {
          odb::dbSBox_destroy $via
          incr dropped
        }
      }
      odb::dbSBox_destroy $stripe
    }
  }
  puts "pdn: $net_name, $pads M6 landing pads, $dropped cuts without a stack dropped"
}

# Cut the stripes, told apart from pads by their length
cut_stripes_to_pads VDD [ord::microns_to_dbu 20.0]
cut_stripes_to_pads VSS [ord::microns_to_dbu 20.0]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero. Name the units,
# because no Liberty is read here.
set_cmd_units -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

puts "pdn: checking the grid"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
