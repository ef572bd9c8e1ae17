# Top power grid

set build $::env(TOP_BUILD)

puts "pdn: reading the floorplan"
read_db $build/2_floorplan.odb

# Connect every supply pin, the partitions' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Spine, channel and edge cells: rails, M5 stripes, and the M8 and M9 mesh over the whole die
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Space the stacked cuts from M5 to M8 to 78 nm, since pdngen's 34 nm breaks the deck's V6 spacing.
# Keep seven rows of cuts, since a stack across the whole M8 strap leaves M6 landing pads 1.5 um
# tall, over the deck's 640 nm (M6.W.2 and V7.M7.EN.1 in the sign-off of run pass3).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
# Space the M8 to M9 cuts wider than pdngen's default, which breaks the deck's via spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: M6 and M7 straps from their M5 supply pins up to the M8 straps
define_pdn_grid -name partitions -macro -cells fhr_port -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid partitions -layer M6 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 5.0
add_pdn_connect -grid partitions -layers {M5 M6}
# Space the M6 to M7 cuts to 78 nm, since pdngen's 34 nm breaks the deck's V6 spacing
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

puts "pdn: building the grid"
pdngen

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero, so that drop analysis
# can run on this grid. No Liberty is read here to set the units, so name them.
set_cmd_units -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

puts "pdn: checking the grid"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
