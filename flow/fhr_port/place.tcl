# Port partition placement

source $::env(FLOW_ROOT)/flow/common/session.tcl
open_stage $::env(BUILD_DIR)/4_1_global_place.odb
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# Lift the case analysis on scan_en meanwhile, because the resizer skips constant nets.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Check the placement
check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(BUILD_DIR)/4_place.odb
write_def $::env(BUILD_DIR)/4_place.def

# Report setup at SS
puts "Setup at SS, placed, ideal clocks"
foreach clock {core_clk mac_clk} {
  # Sum the slack of every endpoint of the clock
  sta::redirect_string_begin
  report_checks -path_delay max -path_group $clock -format end -group_path_count 100000
  set report [sta::redirect_string_end]
  set slacks {}
  foreach line [split $report "\n"] {
    if {[regexp {\s(-?\d+\.\d+)\s*\(?(VIOLATED|MET)\)?$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set total [tcl::mathop::+ 0 {*}[lmap slack $slacks {expr {min($slack, 0)}}]]
  puts [format "  %-8s WNS %8.1f ps  TNS %10.1f ps  endpoints %d, failing %d" $clock $worst $total \
    [llength $slacks] [llength [lsearch -all -inline -regexp $slacks {^-}]]]
}
report_worst_slack -max
report_tns
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -path_group mac_clk -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the cells
report_design_area
report_vt_share
