# warbler_rqn fill, extraction and final views

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 5_5_eco $timing_corners func
set_cut_resistance
hook final

# Fill every gap in the rows, then tie the new cells to the supplies. The
# spine's rows are four fifths empty, and the narrow fillers alone took
# 2.2 million instances, so the wide decaps go first. A gap takes the
# flavour of the cells beside it, so each flavour in use gets its decaps:
# with RVT decaps alone, the gaps beside the LVT link repeaters took
# 902,974 one-site LVT fillers (release 1.1 candidate a35c2c3).
set decaps {}
foreach width {10 6 4 2 1} {
  foreach flavour $threshold_flavours {
    lappend decaps DECAPx${width}_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} $flavour]
  }
}
set fill_cells [concat $decaps $fill_cells]
filler_placement $fill_cells
global_connect
check_placement

# Database and DEF go ahead of extraction, which drops the router's patches
save_stage 6_1_final

# Views and layouts that the GDS merge reads with the DEF
set listing [open $build_dir/6_1_final.layouts w]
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

# Timing of the functional mode on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_1_final.spef
read_spef $build_dir/6_1_final.spef
read_constraints func
report_stage 6_1_final
report_clock_skew -digits 1 > $report_dir/6_1_final_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $report_dir/6_1_final_skew.rpt

# Timing of the shift mode, last, because it drops the functional constraints
report_shift_stage 6_1_final
