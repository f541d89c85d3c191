# warbler_rqn detailed route

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 5_3_grt $timing_corners func
set_cut_resistance
hook detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free the links of their layer ranges. Global routing has laid their
# guides on the planned layers, and the detailed router follows the guides.
set signal_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    lappend signal_nets [$net getName]
  }
}
set link_layer_plan [list {} [get_nets $signal_nets]]
hook link_layers

# Route on the tracks, then check the rules and the antenna ratios
detailed_route -output_drc $report_dir/5_4_route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $report_dir/5_4_route_antennas.rpt]
puts "flow: $antenna_count antenna violations after detailed routing"

# Read the constraints again on extracted wires, so that the port budgets
# count from the register nearest the mean arrival of the routed tree
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_route.spef
read_spef $build_dir/5_4_route.spef
read_constraints func

# From here on, the routed margins
set hold_margin $routed_hold_margin
set setup_margin $routed_setup_margin
release_scan_enable

# Setup and hold on extracted wires, where the tool repairs them
hook routed_repair

hold_scan_enable
save_stage 5_4_route
