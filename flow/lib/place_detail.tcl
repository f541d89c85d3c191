# Legalization and repair stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 3_1_place_gp SS func
hook place_detail

# Release scan_en, so that repair gives it a buffer tree and times the shift
# paths. Functional timing is unchanged, because scan_en has no input delay.
unset_case_analysis [get_ports $scan_enable]

# Keep repair off scan_en at the core clock. It is static in func mode and
# toggles only at the 10 ns shift clock, so a core-clock path from it is false.
set_false_path -from [get_ports $scan_enable]

# Port buffers, then slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Timing with the functional constraints as written
estimate_parasitics -placement
set_case_analysis 0 [get_ports $scan_enable]
save_stage 3_place
report_stage 3_place
