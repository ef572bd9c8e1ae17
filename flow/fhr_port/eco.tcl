# Port partition ECO on the routed database: setup repair on extracted parasitics by cells of the
# same footprint, which leaves the routing as it is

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

# Check that every changed cell kept its place and outline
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
  incr changed
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: the repair added or removed cells"
}
puts "ECO: $changed cells swapped in place"
connect_supplies
save_stage $::env(BUILD_DIR)/7_3_eco.odb

# Time the result on the same wires, which the swaps left as they were
report_corners "Routed, extracted, after the ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_vt_share

# An LVT twin is faster on both edges, so the stage fails if it broke hold anywhere
set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]
if {$hold < 0} {
  puts [format "ECO: hold missed by %.1f ps after the swaps" $hold]
  exit 1
}
