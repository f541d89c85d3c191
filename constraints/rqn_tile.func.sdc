# rqn_tile functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Scan shift and the test bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads at the tile boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port is registered at the tile edge and keeps 189 ps (20% of the
# period) inside the tile, so 943 - 189 = 754 ps lie outside.
# Every input comes from a register outside the tile: another tile's output
# register or a register of the spine, whose clock-to-output at FF is at
# least 28.8 ps (SDFHx1, LVT, least load) before its port buffer and wire.
# Each input therefore arrives at least 30 ps after the clock, and the top
# adds hold delay on its own nets where its wire gives less. Hold at the
# tile's inputs is then met outside the tile, where the top-level wire has
# setup time to spare, and not by delay in the 189 ps inside it. Flat timing
# across the hierarchy checks the assumption.
set min_input 30
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link ports
set_input_delay {*}$outside -max 754 [get_ports {lnk_*_valid lnk_*_flit[*]}]
set_input_delay {*}$outside -min $min_input [get_ports {lnk_*_valid lnk_*_flit[*]}]
set_output_delay {*}$outside -max 754 [get_ports lnk_*_credit]
set_output_delay {*}$outside -min 0 [get_ports lnk_*_credit]

# First-stage outputs, middle-switch inputs and outputs, reorder credits
set_output_delay {*}$outside -max 754 [get_ports {xo_*_valid xo_*_flit[*] mi_*_credit mo_*_valid mo_*_flit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xo_*_valid xo_*_flit[*] mi_*_credit mo_*_valid mo_*_flit[*]}]
set_input_delay {*}$outside -max 754 [get_ports {xo_*_credit mi_*_valid mi_*_flit[*] mo_*_credit rc_*[*]}]
set_input_delay {*}$outside -min $min_input [get_ports {xo_*_credit mi_*_valid mi_*_flit[*] mo_*_credit rc_*[*]}]

# Pass-through bus
set_input_delay {*}$outside -max 754 [get_ports {pt_in_valid pt_in_data[*]}]
set_input_delay {*}$outside -min $min_input [get_ports {pt_in_valid pt_in_data[*]}]
set_output_delay {*}$outside -max 754 [get_ports {pt_out_valid pt_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out_valid pt_out_data[*]}]

# Configuration, reset and test
set_input_delay {*}$outside -max 754 [get_ports {cfg_* rst_sync_n scan_in[*]}]
set_input_delay {*}$outside -min $min_input [get_ports {cfg_* rst_sync_n scan_in[*]}]
set_output_delay {*}$outside -max 754 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
