# Final stage: fill, extraction and sign-off views of the layout

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 5_3_eco $timing_corners func
hook final

# Fill every gap in the rows, then tie the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Database and DEF are written ahead of extraction, which drops the router's
# patches
save_stage 6_final

# Views and layouts that the GDS merge reads with the DEF
set listing [open $build_dir/6_final.layouts w]
foreach path [lef_files] {
  puts $listing "lef $path"
}
foreach path [gds_files] {
  puts $listing "gds $path"
}
foreach pattern $gds_allow_empty {
  puts $listing "empty $pattern"
}
close $listing

# Parasitics of the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
read_constraints func

# Timing of the functional mode on the extracted wires
report_stage 6_final
report_clock_skew -digits 1 > $report_dir/6_final_skew.rpt
report_clock_latency -digits 1 >> $report_dir/6_final_skew.rpt

# Timing of the shift mode, last, because it drops the functional constraints
report_shift_stage 6_final
