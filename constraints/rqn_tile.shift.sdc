# rqn_tile scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# test_mode is set before a test and held high through every shift and
# capture, so it is constant for the whole mode. The tile does not read it.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the tile boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Half of the shift period lies outside the tile, in and out. Every input
# but scan_en comes from a register outside the tile and arrives at least
# 30 ps after the clock, as in functional mode
set min_input 30
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan enable
# scan_en falls for capture and rises again for the next shift at a shift
# clock edge, so it is timed as an input of the shift clock to every scan
# flop and clock gate. It comes from the die's port through the top's buffer
# tree, not from a register, so it keeps no 30 ps floor.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan chains
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $min_input [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, which still reach flops through the data pins
set functional_inputs [get_ports {lnk_*_valid lnk_*_flit[*] xo_*_credit mi_*_valid mi_*_flit[*] mo_*_credit rc_*[*] pt_in_valid pt_in_data[*] cfg_* rst_sync_n}]
set functional_outputs [get_ports {lnk_*_credit xo_*_valid xo_*_flit[*] mi_*_credit mo_*_valid mo_*_flit[*] pt_out_valid pt_out_data[*]}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min $min_input $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
