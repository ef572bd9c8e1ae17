# Top clocks for its timing views

create_clock -name core_clk -period 1111 [get_ports core_clk]
for {set p 0} {$p < 8} {incr p} {
  create_clock -name mac${p}_clk -period 2560 [get_ports mac${p}_clk]
}

# Write the views for functional mode. Test mode only bypasses the reset synchronizers, which the
# chip holds released in test.
set_case_analysis 0 [get_ports test_mode]

# Time each reset against its own clock, so that the model carries its synchronizer's recovery check
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
for {set p 0} {$p < 8} {incr p} {
  set_input_delay 0 -clock mac${p}_clk [get_ports mac${p}_rst_n]
}
