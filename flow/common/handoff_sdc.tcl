# Hand-off constraints

source $::env(FLOW_ROOT)/flow/common/session.tcl
set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)

# Read the routed level at the slow corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_libraries SS
if {[info exists ::env(VIEW_MACROS)]} {
  read_liberty $::env(VIEW_MACROS)/fhr_port_slow.lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Resolve the port budgets, so that the written file needs none of the project's procedures
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
write_sdc -no_timestamp $::env(VIEW_DIR)/$design.$mode.sdc
puts "handoff: wrote $::env(VIEW_DIR)/$design.$mode.sdc"
