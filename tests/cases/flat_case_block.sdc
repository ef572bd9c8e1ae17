# Flat timing case, partition constraints

create_clock -name clk -period 500 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]

# Bound the flop's input tighter than the period, so that an exception reaches the flat run
set_max_delay 450 -to [get_pins u_flop/D]
