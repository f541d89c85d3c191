# Flat timing case, a link input that changes too soon after the clock

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Link inputs and vault-group outputs
set_input_delay -clock clk -max 470 [get_ports lnk_*_valid]
set_input_delay -clock clk -min 0 [get_ports lnk_*_valid]
set_output_delay -clock clk -max 425 [get_ports vg_*_valid]
set_output_delay -clock clk -min 0 [get_ports vg_*_valid]
