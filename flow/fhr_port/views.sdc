# Partition clocks for its timing views

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name mac_clk -period 2560 [get_ports mac_clk]

# Write the views for functional mode. Test mode only bypasses the reset synchronizers, which the
# top holds released in test.
set_case_analysis 0 [get_ports test_mode]

# Time each reset against its own clock, so that the model carries its synchronizer's recovery check
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mac_clk [get_ports mac_rst_n]
