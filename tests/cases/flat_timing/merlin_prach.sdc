# far too short for a flop, two inverters and a flop
create_clock -name core_clk -period 60 [get_ports core_clk]
set_input_delay -clock core_clk 0 [get_ports d*]
set_output_delay -clock core_clk 0 [get_ports q*]
set_load 4 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
