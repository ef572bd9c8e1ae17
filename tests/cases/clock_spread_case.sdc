# Clock spread case

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name mac0_clk -period 2560 [get_ports mac0_clk]
set_propagated_clock [all_clocks]
