# Port partition, functional mode

# Core clock
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MAC clock
set mac_period 2560
create_clock -name mac_clk -period $mac_period [get_ports mac_clk]
set_clock_uncertainty -setup 77 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

# Functional settings of the test pins
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Ingress, against the MAC clock
# Add 450 ps of route (453 ps measured to the farthest partition) to the top's 1,100 ps.
set ingress [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tvalid}]
set_input_delay {*}$mac_outside -max 1550 $ingress
set_input_delay {*}$mac_outside -min 0 $ingress
set_output_delay {*}$mac_outside -max 1550 [get_ports rx_tready]
set_output_delay {*}$mac_outside -min 0 [get_ports rx_tready]

# Lane, against the core clock
# Add 450 ps of route to the top's 450 ps on the outputs, and 300 ps on the ready, because the
# ready fans out to the 77 output flops and the 5% derates take about 65 ps more.
set lane_out [get_ports {lane_tdata* lane_tkeep* lane_tlast lane_tdest* lane_tvalid}]
set_output_delay {*}$core_outside -max 900 $lane_out
set_output_delay {*}$core_outside -min 0 $lane_out
set_input_delay {*}$core_outside -max 750 [get_ports lane_tready]
set_input_delay {*}$core_outside -min 0 [get_ports lane_tready]

# Spine, against the core clock
# Give the top 70% of the period (778 ps), since every spine port is registered at its pin.
set spine_budget [expr {round(0.7 * $core_period)}]
set spine_in [get_ports {xbi_credit xbo_data* xbo_valid cfg_req_*}]
set spine_out [get_ports {xbi_data* xbi_dest* xbi_valid qcr_valid qcr_carrier* cfg_rsp_*}]
set_input_delay {*}$core_outside -max $spine_budget $spine_in
set_input_delay {*}$core_outside -min 0 $spine_in
set_output_delay {*}$core_outside -max $spine_budget $spine_out
set_output_delay {*}$core_outside -min 0 $spine_out

# Scan chains, at the tester's fifth of the period
set mac_scan_in [get_ports {scan_in[0]}]
set mac_scan_out [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$mac_outside -max [expr {0.2 * $mac_period}] $mac_scan_in
set_input_delay {*}$mac_outside -min 0 $mac_scan_in
set_output_delay {*}$mac_outside -max [expr {0.2 * $mac_period}] $mac_scan_out
set_output_delay {*}$mac_outside -min 0 $mac_scan_out
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Asynchronous resets
set core_reset_sync [get_cells -hierarchical u_core_reset_sync/stage*]
set mac_reset_sync [get_cells -hierarchical u_mac_reset_sync/stage*]

# Bound each reset's assertion to one period of its domain. It has no hold relation to a clock,
# because it is asynchronous and the release is retimed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay $mac_period -ignore_clock_latency -from [get_ports mac_rst_n] -to $mac_reset_sync
set_false_path -hold -from [get_ports mac_rst_n] -to $mac_reset_sync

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

# Bound the Gray pointers and handshakes into each synchronizer to one core period, so that a
# pointer's bits change within one cycle of either clock. The second stage resolves
# metastability, so these paths have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mac_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks mac_clk] -to $core_synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $mac_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $mac_synchronizers

# Bound the read of the FIFO entries to one core period. An entry is stable when read, because it
# is written two core cycles before its pointer clears the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $staging_entries -to [get_clocks core_clk]
set_false_path -hold -from $staging_entries -to [get_clocks core_clk]
