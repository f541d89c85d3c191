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

# Replace the writer's first line, a comment naming its program and build,
# with a title of the project's own, so that a committed copy names no tool
# and still equals the view as built
proc retitle_view {path title} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set end [string first "\n" $text]
  if {[regexp {^\s*(#|/\*.*\*/\s*$)} [string range $text 0 [expr {$end - 1}]]]} {
    set text [string range $text [expr {$end + 1}] end]
  }
  set handle [open $path w]
  puts -nonewline $handle "$title\n$text"
  close $handle
}

# Stages from 4_cts on have a clock tree and are timed with propagated clocks
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $view_sdc

# Free scan_en, so that the view carries its setup and hold arcs for the
# shift mode of the top, whose func mode holds it at 0 at its own port.
# The other arcs of the view stay as they were.
unset_case_analysis [get_ports $scan_enable]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Timing view of this corner
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
retitle_view $view_dir/${block}_$corner.lib "/* $block timing view at $corner from $stage, written by flow/lib/views.tcl */"
puts "views: wrote $view_dir/${block}_$corner.lib from $stage"

# One abstract serves every corner. It blocks each layer that the block uses,
# so the top routes over it on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
  retitle_view $view_dir/$block.lef "# $block abstract from $stage, written by flow/lib/views.tcl"
  puts "views: wrote $view_dir/$block.lef from $stage"
}
