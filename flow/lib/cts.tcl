# Clock tree stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 3_place $timing_corners func
hook cts
release_scan_enable

# Tree settings of the block, then the tree
set cts_options {}
set cts_tool_options {}
source $flow_root/flow/$block/clock.tcl
hook cts_options
single_keys clock_tree_synthesis [concat $cts_options $cts_tool_options]
clock_tree_synthesis {*}$cts_options {*}$cts_tool_options
set_propagated_clock [all_clocks]
report_clock_skew -digits 1 > $report_dir/4_cts_tree.rpt

# Read the constraints again, so that port budgets follow the mean arrival
# of the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
release_scan_enable

# Setup, then hold at every corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
if {$repair_hold_before_route} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
}
detailed_placement
check_placement

estimate_parasitics -placement
hold_scan_enable
save_stage 4_cts
report_stage 4_cts
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt
report_clock_skew -digits 1
