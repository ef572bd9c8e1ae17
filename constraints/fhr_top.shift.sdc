# Router top, scan shift mode

# Core clock
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MAC clocks
for {set p 0} {$p < 8} {incr p} {
  create_clock -name mac${p}_clk -period $shift_period [get_ports mac${p}_clk]
}
set_clock_uncertainty -setup 77 [get_clocks mac*_clk]
set_clock_uncertainty -hold 8 [get_clocks mac*_clk]

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold every reset released, as the tester does while it shifts
set_case_analysis 1 [get_ports [list core_rst_n mac*_rst_n]]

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

# Tester budget of a fifth of the period
set tester_budget [expr {0.2 * $shift_period}]

# Ingress, against each port's MAC clock
for {set p 0} {$p < 8} {incr p} {
  set outside [at_mean_arrival mac${p}_clk]
  set ingress [get_ports [list rx${p}_tdata* rx${p}_tkeep* rx${p}_tlast rx${p}_tvalid]]
  set_input_delay {*}$outside -max $tester_budget $ingress
  set_input_delay {*}$outside -min 0 $ingress
  set_output_delay {*}$outside -max $tester_budget [get_ports rx${p}_tready]
  set_output_delay {*}$outside -min 0 [get_ports rx${p}_tready]
}

# Baseband lanes and status port
set outside [at_mean_arrival core_clk]
set core_out [get_ports [list lane*_tdata* lane*_tkeep* lane*_tlast lane*_tdest* lane*_tvalid status_data* status_valid]]
set core_in [get_ports [list lane*_tready status_ready]]
set_output_delay {*}$outside -max $tester_budget $core_out
set_output_delay {*}$outside -min 0 $core_out
set_input_delay {*}$outside -max $tester_budget $core_in
set_input_delay {*}$outside -min 0 $core_in

# Scan chains, 4p and 42 + p on port p's MAC clock
set mac_chains {}
for {set p 0} {$p < 8} {incr p} {
  set mac_outside [at_mean_arrival mac${p}_clk]
  foreach chain [list [expr {4 * $p}] [expr {42 + $p}]] {
    lappend mac_chains $chain
    set_input_delay {*}$mac_outside -max $tester_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$mac_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$mac_outside -max $tester_budget [get_ports "scan_out\[$chain\]"]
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
set_input_delay {*}$outside -max $tester_budget [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $tester_budget [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
