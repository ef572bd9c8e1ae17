# Port partition ECO on the routed database, first session: choose setup repairs on extracted wires
# among cells of the same outline and pins, which leave the routing as it is. The second session,
# eco_apply.tcl, applies them.

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_port/corners.tcl
open_corners $::env(BUILD_DIR)/7_2_route.odb 1
set block [ord::get_db_block]

# Extract the routed wires, and read them into each corner
proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/$name.spef
  }
}
read_extracted 7_3_eco_before

# Choose the port budgets' reference registers again on the extracted wires. Read at opening, without
# wires, the reference of the lane outputs sat 14 ps from the registers' mean arrival, and the flow
# read +1.8 ps where sign-off read -12.3 ps. The parasitics are read again after the constraints'
# loads.
read_constraints_after_tree
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/7_3_eco_before.spef
}
report_corners "Routed, extracted, before the ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1

# Keep each cell's master and place, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup by swapping cells for their LVT twins alone, with 8 ps of margin for flat timing at the
# top. A twin has the same outline and pins, so the routed wires still reach them and nothing is
# routed again. A first version that also sized cells up, and let the legalizer move their
# neighbours, changed 227 cells, and the detailed router then reported over 270,000 violations in
# its first pass over the routed partition. VT swap alone, with flops held on RVT, took the worst
# lane output from -13.0 ps to -1.4 ps: the remaining path is the output register's clock to QN,
# so the scan flops may become LVT here. The incremental global route is opened first, because
# without it the resizer's first swap stopped the session in the global router's callback.
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]
repair_timing -setup -setup_margin 8 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp -verbose
set_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]

# Write the swaps for the second session to apply. The resizer's swaps also took the routed wires
# off every net on a swapped cell (228 nets open in sign-off, on a database saved here), and the
# extraction above drops the router's patches, so this session's database is not saved.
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
