# Port partition global placement

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
open_stage $::env(BUILD_DIR)/3_pdn.odb

# Strip the synthesis buffers
remove_buffers

# Buffer the switching ports
buffer_ports -inputs -outputs

# Hold the cells below the middle bank channel at half density, because the inner banks' pins
# overflowed its vertical tracks. Use the blockage in global placement alone, since the legalizer
# takes the taps inside it as off the rows.
set block [ord::get_db_block]
set bank_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend bank_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set bank_edges [lsort -integer -index 0 $bank_edges]
set units [$block getDbUnitsPerMicron]
set mouth_left [expr {[lindex $bank_edges 1 1] - 6 * $units}]
set mouth_right [expr {[lindex $bank_edges 2 0] + 6 * $units}]
set mouth_top [expr {[lindex $bank_edges 0 2] - 2 * $units}]
set mouth [odb::dbBlockage_create $block $mouth_left [expr {$mouth_top - 12 * $units}] $mouth_right $mouth_top]
$mouth setMaxDensity 50
puts [format "Channel mouth at half density: x %.2f to %.2f um" \
  [expr {double($mouth_left) / $units}] [expr {double($mouth_right) / $units}]]

# Place
set density [expr {min([gpl::get_global_placement_uniform_density] + 0.2, 0.7)}]
puts [format "Placement density %.2f" $density]
global_placement -timing_driven -routability_driven -density $density
odb::dbBlockage_destroy $mouth
estimate_parasitics -placement
connect_supplies
report_worst_slack -max
report_tns

save_stage $::env(BUILD_DIR)/4_1_global_place.odb

# Check constraints, macros and supplies
set failures [check_constraint_warnings]
incr failures [check_constrained {core_rst_n mac_rst_n}]
incr failures [check_macros]
incr failures [check_supplies]
if {$failures} {
  puts "Global placement checks: $failures failures"
  exit 1
}
puts "Global placement checks: clean"
