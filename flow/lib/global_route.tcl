# Global route stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 4_cts $timing_corners func
hook global_route
release_scan_enable

# Layers and their capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, with the congestion kept for the picture and the run record
global_route -verbose -congestion_report_file $report_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
puts "flow: timing on global routes before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Setup and hold on the routes, which are then updated for the moved cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$repair_hold_before_route} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repaired.rpt

# Antenna ratios on the routes
set antenna_count [check_antennas -report_file $report_dir/5_1_grt_antennas.rpt]
puts "flow: $antenna_count antenna violations on global routes"
if {$antenna_count > 0} {
  repair_antennas
  detailed_placement
  check_antennas
}

estimate_parasitics -global_routing
hold_scan_enable
save_stage 5_1_grt
report_stage 5_1_grt
