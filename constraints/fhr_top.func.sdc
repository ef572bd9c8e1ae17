# Router top, functional mode

# Core clock
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MAC clocks
set mac_period 2560
for {set p 0} {$p < 8} {incr p} {
  create_clock -name mac${p}_clk -period $mac_period [get_ports mac${p}_clk]
}
set_clock_uncertainty -setup 77 [get_clocks mac*_clk]
set_clock_uncertainty -hold 8 [get_clocks mac*_clk]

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

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

# Ingress, against each port's MAC clock
for {set p 0} {$p < 8} {incr p} {
  set outside [at_mean_arrival mac${p}_clk]
  set ingress [get_ports [list rx${p}_tdata* rx${p}_tkeep* rx${p}_tlast rx${p}_tvalid]]
  set_input_delay {*}$outside -max 1100 $ingress
  set_input_delay {*}$outside -min 0 $ingress
  set_output_delay {*}$outside -max 1100 [get_ports rx${p}_tready]
  set_output_delay {*}$outside -min 0 [get_ports rx${p}_tready]
}

# Baseband lanes
set outside [at_mean_arrival core_clk]
set lane_out [get_ports [list lane*_tdata* lane*_tkeep* lane*_tlast lane*_tdest* lane*_tvalid]]
set_output_delay {*}$outside -max 450 $lane_out
set_output_delay {*}$outside -min 0 $lane_out
set_input_delay {*}$outside -max 450 [get_ports lane*_tready]
set_input_delay {*}$outside -min 0 [get_ports lane*_tready]

# Status port
set_output_delay {*}$outside -max 500 [get_ports [list status_data* status_valid]]
set_output_delay {*}$outside -min 0 [get_ports [list status_data* status_valid]]
set_input_delay {*}$outside -max 500 [get_ports status_ready]
set_input_delay {*}$outside -min 0 [get_ports status_ready]

# Scan chains, at the tester's fifth of the period
# Time chains 4p and 42 + p against port p's MAC clock, and the rest against the core clock.
set mac_chains {}
for {set p 0} {$p < 8} {incr p} {
  set mac_outside [at_mean_arrival mac${p}_clk]
  set mac_budget [expr {0.2 * $mac_period}]
  foreach chain [list [expr {4 * $p}] [expr {42 + $p}]] {
    lappend mac_chains $chain
    set_input_delay {*}$mac_outside -max $mac_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$mac_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$mac_outside -max $mac_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$mac_outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 50} {incr chain} {
  if {$chain ni $mac_chains} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# Asynchronous resets
# Bound the core reset's assertion to one core period, since the synchronizers retime its release
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Bound each MAC reset the same way, to one MAC period
set_max_delay $mac_period -ignore_clock_latency -from [get_ports mac*_rst_n]

# An asynchronous assertion has no hold relation to any clock edge
set_false_path -hold -from [get_ports [list core_rst_n mac*_rst_n]]
