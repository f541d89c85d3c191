# warbler_rqn global route and repair on the routes

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/warbler_rqn/links.tcl

load_stage 4_1_cts $timing_corners func
hook global_route
release_scan_enable

# Release the links to repair. The layer plan of placement stays on them
# and on the nets behind their repeaters.
release_links

# Route on the top's layers, keeping the congestion for the run record.
# Overflow is accepted, because a few edges can stay short of tracks in
# the halo between the tile edge and the spine rows, where the tiles' M6
# pins leave no free track, and the detailed router reaches those pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -allow_congestion -congestion_report_file $report_dir/5_3_grt_congestion.rpt
estimate_parasitics -global_routing
puts "flow: timing on global routes before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1

# Setup, then hold at both corners, and route the moved cells again.
# Slew, load and fanout were repaired at placement and are repaired again
# on extracted wires. Repeated here, that repair also buffers nets over and
# into blocks against switching neighbours, which no limit asks for, and
# took 17,730 buffers.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/5_3_grt_congestion_repaired.rpt

# Antenna ratios on the routes
set antenna_count [check_antennas -report_file $report_dir/5_3_grt_antennas.rpt]
puts "flow: $antenna_count antenna violations on global routes"
if {$antenna_count > 0} {
  repair_antennas
  detailed_placement
  check_antennas
}

estimate_parasitics -global_routing
hold_scan_enable
save_stage 5_3_grt
report_stage 5_3_grt
report_clock_skew -digits 1 > $report_dir/5_3_grt_skew.rpt
