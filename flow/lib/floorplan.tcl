# Floorplan stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

# Netlist, views and constraints
foreach path [lef_files] {
  read_lef $path
}
read_design_libraries SS
read_verilog $build_dir/1_synth.v
link_design $top_module
read_constraints func
set_wire_values
hook floorplan
suppress_message PPL 70

# Size the outline from the synthesized area with scan flops in place of
# plain ones, unless the block fixes it
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "flow: cell area with scan flops %.1f um2 in %d instances" $cell_area [llength [$block_db getInsts]]]

# The die is a whole number of 0.432 um (8 sites, 9 M5 tracks) wide and of
# two rows high, so mirrored copies stay on the site and track grids
if {[info exists die_size]} {
  lassign $die_size die_width die_height
} else {
  # Take the width step, below or above the ideal, whose outline comes
  # nearest the target utilization
  set core_width [expr {sqrt($cell_area / ($core_utilization / 100.0) / $aspect_ratio)}]
  set steps [expr {($core_width + 2 * $core_margin) / 0.432}]
  set best_error 100.0
  foreach step [list [expr {floor($steps)}] [expr {ceil($steps)}]] {
    set width [expr {$step * 0.432}]
    set height [expr {round($aspect_ratio * $width / 0.54) * 0.54}]
    set utilization [expr {100.0 * $cell_area / (($width - 2 * $core_margin) * ($height - 2 * $core_margin))}]
    if {abs($utilization - $core_utilization) < $best_error} {
      set best_error [expr {abs($utilization - $core_utilization)}]
      set die_width $width
      set die_height $height
    }
  }
}
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "flow: die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height [expr {100.0 * $cell_area / $core_area}]]

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps, power grid, pins and regions of the block
source $flow_root/flow/$block/floorplan.tcl

# Scan flops in place of plain ones
source $flow_root/scripts/scan_swap.tcl

# Supplies of every cell, the new ones too
global_connect

save_stage 2_floorplan
report_design_area
