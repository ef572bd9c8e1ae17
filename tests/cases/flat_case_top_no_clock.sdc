# Flat timing case, top constraints that lost their clock

set_input_delay 100 -clock clk [get_ports in]
set_output_delay 100 -clock clk [get_ports out]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports in]
set_load 5 [get_ports out]
