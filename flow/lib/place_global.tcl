# Global placement stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/checks.tcl

# Floorplan and functional constraints, with every query checked
read_db $build_dir/2_floorplan.odb
read_design_libraries SS
set unmatched_func [read_constraints_checked func]
set_wire_values
hook place

# First placement gives the scan flops their places
global_placement -timing_driven -density $place_density

# Stitch the chains by location, then place again with the chain nets
source $flow_root/scripts/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

save_stage 3_1_place_gp
report_stage 3_1_place_gp

# Checks on the functional mode
set check_dir $report_dir/ci
file mkdir $check_dir
write_check_report $check_dir/unmatched_func.rpt unmatched_constraints_func $unmatched_func
write_check_report $check_dir/unconstrained_func.rpt unconstrained_endpoints_func [unconstrained_endpoints]
write_check_report $check_dir/macros.rpt illegal_macros [illegal_macros]
write_check_report $check_dir/supplies.rpt unconnected_supplies [unconnected_supplies]

# Checks on the shift mode, on the saved design
write_check_report $check_dir/unmatched_shift.rpt unmatched_constraints_shift [read_constraints_checked shift]
write_check_report $check_dir/unconstrained_shift.rpt unconstrained_endpoints_shift [unconstrained_endpoints]
