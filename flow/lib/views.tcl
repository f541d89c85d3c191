# Abstract and timing view of one corner

source $::env(FLOW_ROOT)/flow/lib/common.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/$stage.odb
read_design_libraries $corner
set_wire_values
hook views

# Wires of a routed stage come from its extraction, others are estimated
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# Drop the boundary drivers from the functional constraints, because the
# timing model would count the clock port's driver into every arc
set source_file [open $flow_root/[dict get $sdc_files func]]
set lines [split [read $source_file] "\n"]
close $source_file
set view_sdc $view_dir/$block.views.sdc
set view_file [open $view_sdc w]
puts $view_file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $view_file

# Stages from 4_cts on have a clock tree and are timed with propagated clocks
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $view_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Timing view of this corner
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
puts "views: wrote $view_dir/${block}_$corner.lib from $stage"

# One abstract serves every corner. It blocks each layer that the block uses,
# so the top routes over it on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
  puts "views: wrote $view_dir/$block.lef from $stage"
}
