# Port partition ECO swaps

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_port/corners.tcl
open_corners $::env(BUILD_DIR)/7_2_route.odb 1
set block [ord::get_db_block]

# Extract the routed wires
proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/$name.spef
  }
}
read_extracted 7_3_eco_before

# Choose the budgets' reference registers again on the extracted wires, because without wires the
# lane outputs' reference sat 14 ps off the mean arrival (+1.8 ps here, -12.3 ps in sign-off)
read_constraints_after_tree
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/7_3_eco_before.spef
}
report_corners "Routed, extracted, before the ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1

# Record masters and places
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup by LVT swaps alone, with 8 ps of margin for flat timing at the top. A twin keeps the
# outline and pins, so nothing is routed again. Sizing as well changed 227 cells and left the router
# over 270,000 violations. Scan flops may go LVT here, because the worst lane output ends at the
# output register's clock to QN.
# Open the incremental global route first, or the resizer's first swap stops the session.
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]
repair_timing -setup -setup_margin 8 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp -verbose
set_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]

# Write the swaps for eco_apply.tcl
# Never save this database, because the swaps took the wires off their nets (228 open in sign-off)
# and extraction dropped the router's patches.
set stream [open $::env(BUILD_DIR)/7_3_eco_swaps.txt w]
set changed 0
dict for {name was} $before {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set now [list [$master getName] {*}[$inst getLocation]]
  if {$now eq $was} continue
  set old [[ord::get_db] findMaster [lindex $was 0]]
  if {[lrange $now 1 end] ne [lrange $was 1 end] || [$old getWidth] != [$master getWidth]
      || [$old getHeight] != [$master getHeight]} {
    error "ECO: $name changed from $was to $now, which needs routing"
  }
  puts $stream [list $name [$master getName]]
  incr changed
}
close $stream
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: the repair added or removed cells"
}
puts "ECO: $changed swaps chosen"
report_corners "Routed, extracted, with the swaps"
