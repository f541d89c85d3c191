# Trial global route of the placed top

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 3_3_place SS func
hook route_trial
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route, keeping the overflow for the report
set congestion_report $report_dir/route_trial_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $congestion_report \
  -guide_file $build_dir/route_trial.guide

# Routes across the mid-height of the die, by layer, in the spine and over
# the tile columns, against the free tracks of the spine
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_left_dbu 0
set spine_right_dbu [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} continue
  set box [$inst getBBox]
  if {[$box xMax] < [$die xMax] / 2} {
    set spine_left_dbu [expr {max($spine_left_dbu, [$box xMax])}]
  } else {
    set spine_right_dbu [expr {min($spine_right_dbu, [$box xMin])}]
  }
}
set spine_used [dict create]
set column_used [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] >= $middle || [$box yMax] <= $middle} continue
    set layer [[$guide getLayer] getName]
    if {[[$guide getLayer] getDirection] ne "VERTICAL"} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x > $spine_left_dbu && $x < $spine_right_dbu} {
      dict incr spine_used $layer
    } else {
      dict incr column_used $layer
    }
  }
}
set cut_report [open $report_dir/route_trial_cut.rpt w]
puts $cut_report "layer spine_routes spine_tracks spine_use_pct column_routes"
set total_used 0
set total_free 0
foreach layer {M3 M5 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} continue
        if {[$wire yMin] >= $middle || [$wire yMax] <= $middle} continue
        lappend straps [list [expr {[$wire xMin] - [$tech_layer getSpacing]}] [expr {[$wire xMax] + [$tech_layer getSpacing]}]]
      }
    }
  }
  set free 0
  foreach x [$grid getGridX] {
    if {$x <= $spine_left_dbu || $x >= $spine_right_dbu} continue
    set blocked 0
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} { incr free }
  }
  set used [expr {[dict exists $spine_used $layer] ? [dict get $spine_used $layer] : 0}]
  set over [expr {[dict exists $column_used $layer] ? [dict get $column_used $layer] : 0}]
  puts $cut_report [format "%s %d %d %.1f %d" $layer $used $free [expr {100.0 * $used / $free}] $over]
  set total_used [expr {$total_used + $used}]
  set total_free [expr {$total_free + $free}]
}
puts $cut_report [format "all %d %d %.1f" $total_used $total_free [expr {100.0 * $total_used / $total_free}]]
close $cut_report
puts [format "route_trial: %d routes cross the mid-height in the spine, on %.1f%% of its free vertical tracks" \
  $total_used [expr {100.0 * $total_used / $total_free}]]

# Timing on the routes
estimate_parasitics -global_routing
report_stage route_trial

# First-stage link from tile 0 to tile 7, the longest between tiles
set path_report $report_dir/route_trial_paths.rpt
report_checks -path_delay max -through [get_pins {u_tile_0/xo_7_*}] -through [get_pins {u_tile_7/mi_7_*}] \
  -fields {slew capacitance fanout} -digits 1 > $path_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $path_report
report_checks -path_delay max -through [get_pins {u_tile_0/xo_7_*}] -through [get_pins {u_tile_7/mi_7_*}] \
  -format end -digits 1

save_stage 3_2_route_trial
