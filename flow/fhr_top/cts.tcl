# Top clock tree

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/5_scan.odb
estimate_parasitics -placement
report_corners "Placed, ideal clocks"

# Build the tree from RVT buffers, with clock wires estimated on M5 where the trunks run. The
# partitions' clock pins are balanced with the insertion delay that their views give, so that
# their registers see the same arrival as the top's own.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Time with the built tree, port delays counted from the registers' mean clock arrival
read_top_constraints_after_tree
estimate_parasitics -placement
report_clock_tree
report_corners "Clock tree built, before repair"

# Repair setup, then hold at both corners with a margin
repair_timing -setup -repair_tns 100 -verbose
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "Clock tree built, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

connect_supplies
save_stage $build/6_cts.odb
report_design_area
report_vt_share
