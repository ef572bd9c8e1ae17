# Allocator loop slack by endpoint group

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $::env(FLOW_ROOT)/flow/fhr_top/corners.tcl
open_top_corners $::env(DB)
estimate_parasitics -placement

# Report the worst path into each group, clocks ideal
foreach {label pattern} {
  head_carrier g_input*.u_buffer/head_carrier*
  head_dest g_input*.u_buffer/head_dest*
  head_valid g_input*.u_buffer/head_valid*
  head_last g_input*.u_buffer/head_last*
  count g_input*.u_buffer/count*
  read_slot g_input*.u_buffer/read_slot*
  xbi_credit g_input*.u_buffer/xbi_credit*
  config_drop g_input*.u_buffer/config_drop*
  open_ready u_allocator/open_ready*
  credit_ready u_allocator/credit_ready*
  priority u_allocator/*priority_mask*
  recent u_allocator/*recent*
  lane_grant u_allocator/lane_grant*
  pending u_allocator/pending*
  head_first u_allocator/head_first*
  head_kept u_allocator/head_kept*
  same_queue u_allocator/same_queue*
  config u_allocator/config*
} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "TO $label: no cells"
    continue
  }
  set path [lindex [find_timing_paths -corner slow -path_delay max -to $cells] 0]
  puts [format "TO %-13s %4d regs  slack %7.1f  from %s" $label [llength $cells] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
