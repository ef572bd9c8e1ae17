# Port partition power grid

source $::env(FLOW_ROOT)/flow/common/session.tcl
open_stage $::env(BUILD_DIR)/2_floorplan.odb

# Connect the supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps as supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Connect M5 to the SRAMs' M4 bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage $::env(BUILD_DIR)/3_pdn.odb
