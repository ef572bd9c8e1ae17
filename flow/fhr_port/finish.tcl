# Port partition finish

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_port/corners.tcl
open_corners $::env(BUILD_DIR)/7_3_eco.odb 1

# Count cells before fill, which would swamp the VT share
report_design_area
report_vt_share

# Fill the rows without decaps, whose M1 can break spacing to routed wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose

# Write the results before extraction, which drops the router's patches
save_stage $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/final.v

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

# Choose the budgets' reference registers on the extracted wires
read_constraints_after_tree
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

# Report the routed partition
report_clock_tree
report_corners "Routed, extracted"
report_checks -path_delay max -scenes slow -group_path_count 2 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
