# Port partition, scan shift mode

# Core clock, from the tester
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MAC clock, from the tester
create_clock -name mac_clk -period $shift_period [get_ports mac_clk]
set_clock_uncertainty -setup 77 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets released, as the tester does while it shifts
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports mac_rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mac_outside [at_mean_arrival mac_clk]

# Every port at the tester's fifth of the period
set tester_budget [expr {0.2 * $shift_period}]

# Ingress, against the MAC clock
set ingress [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tvalid}]
set_input_delay {*}$mac_outside -max $tester_budget $ingress
set_input_delay {*}$mac_outside -min 0 $ingress
set_output_delay {*}$mac_outside -max $tester_budget [get_ports rx_tready]
set_output_delay {*}$mac_outside -min 0 [get_ports rx_tready]

# Lane and spine, against the core clock
set core_in [get_ports {lane_tready xbi_credit xbo_data* xbo_valid cfg_req_*}]
set core_out [get_ports {lane_tdata* lane_tkeep* lane_tlast lane_tdest* lane_tvalid xbi_data* xbi_dest* xbi_valid qcr_valid qcr_carrier* cfg_rsp_*}]
set_input_delay {*}$core_outside -max $tester_budget $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $tester_budget $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Scan chains, chain 0 on the MAC clock
set mac_scan_in [get_ports {scan_in[0]}]
set mac_scan_out [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$mac_outside -max $tester_budget $mac_scan_in
set_input_delay {*}$mac_outside -min 0 $mac_scan_in
set_output_delay {*}$mac_outside -max $tester_budget $mac_scan_out
set_output_delay {*}$mac_outside -min 0 $mac_scan_out
set_input_delay {*}$core_outside -max $tester_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $tester_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# First stages of the two-flop synchronizers in one domain, reset synchronizers left out
proc synchronizer_inputs {clock} {
  set pins {}
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set name [get_full_name $register]
    if {[string match */stage1* $name] && ![string match *reset_sync/* $name]} {
      lappend pins [get_pins -of_objects $register -filter "name == D"]
    }
  }
  return $pins
}
set core_synchronizers [synchronizer_inputs core_clk]
set mac_synchronizers [synchronizer_inputs mac_clk]

# Staging FIFO entries, written on the MAC clock and read on the core clock
set staging_entries [get_cells u_staging_fifo/g_entry*.entry*]

# Bound the crossings as in functional mode, because the clocks keep no phase relation at the
# tester either. The second stage resolves metastability, so these paths have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks mac_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks mac_clk] -to $core_synchronizers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $mac_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $mac_synchronizers
set_max_delay 1111 -ignore_clock_latency -from $staging_entries -to [get_clocks core_clk]
set_false_path -hold -from $staging_entries -to [get_clocks core_clk]
