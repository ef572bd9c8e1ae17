# Top finish

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/7_3_eco.odb 1

# Hold the partitions' inputs to the cells' slew limit, as global route does
set_max_transition 320 [current_design]

# Count cells before fill, which would swamp the VT share
report_design_area
report_vt_share

# Fill the rows
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose

# Write the results
save_stage $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
time_on_wires $build/final.spef

# Report the routed top
report_clock_tree
report_corners "Routed, extracted"
report_checks -path_delay max -scenes slow -group_path_count 2 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
