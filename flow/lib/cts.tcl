# Clock tree stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 3_place SS func
hook cts

# Release scan_en as in placement, so that hold repair sees the shift paths.
# Its own core-clock paths stay false: it is static in func mode.
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]

# Tree settings of the block, then the tree
set cts_options {}
set cts_tool_options {}
source $flow_root/flow/$block/clock.tcl
hook cts_options
clock_tree_synthesis {*}$cts_options {*}$cts_tool_options
set_propagated_clock [all_clocks]

# Port budgets now follow the mean arrival of the tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]

# Setup, then hold
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
set_case_analysis 0 [get_ports $scan_enable]
save_stage 4_cts
report_stage 4_cts
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt
report_clock_skew -digits 1
