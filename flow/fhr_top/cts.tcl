# Top clock tree, registers

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
set build $::env(TOP_BUILD)
open_top_corners $build/5_scan.odb
estimate_parasitics -placement
report_corners "Placed, ideal clocks"

# Take the partitions' core clock pins off the net, so that the tree builder builds the registers'
# tree alone. With the partitions on it, it put them and the clock gates on one macro tree with
# 300 um wires, and delayed the registers to over 800 ps to match it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fhr_port"} {
    [$inst findITerm core_clk] disconnect
  }
}

# Build the registers' tree from RVT buffers, with clock wires estimated on M5 where the trunks run
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets
detailed_placement
check_placement -verbose

time_on_wires placement
report_clock_tree
save_stage $build/6_1_cts.odb
