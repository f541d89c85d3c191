# Block synthesis with gatesyn

source $::env(FLOW_ROOT)/flow/lib/common.tcl
set_thread_count $::env(THREADS)

# Slow-corner cells
foreach path [liberty_files SS] {
  read_liberty $path
}
set_dont_use $dont_use_cells

# Registers keep their RTL names and polarity, so the sign-off RTL check and
# the equivalence proof can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set listing [open $build_dir/rtl.f]
set sources [split [string trim [read $listing]] "\n"]
close $listing
foreach hard $hard_blocks {
  read_rtl -blackbox $hard
}
read_rtl -top $top_module {*}[lmap path $sources { file join $flow_root $path }]
link_design $top_module

# Functional constraints
read_sdc -read_dir /opt/signoff $flow_root/[dict get $sdc_files func]

# Build
file delete -force $build_dir/synth_stages
synthesize -stages $build_dir/synth_stages
write_netlist $build_dir/1_synth.v.part
file rename -force $build_dir/1_synth.v.part $build_dir/1_synth.v

# Reports
report_design_area > $report_dir/synth_area.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_estimate > $report_dir/synth_estimate.rpt
report_checks -path_delay max -group_path_count 5 > $report_dir/synth_timing.rpt
report_design_area
report_wns
