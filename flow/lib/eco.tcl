# Timing ECO on the routed database

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 5_2_route $timing_corners func

# Read the budgets again on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.start.spef
read_spef $build_dir/5_3_eco.start.spef
read_constraints func
release_scan_enable
puts "eco: timing before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Leave the output ports out of this repair. The router's timer counts an
# output budget from the early arrival of the reference register, about
# 29 ps before the arrival that sign-off takes, so it reads the tile's
# outputs failing by 24 ps where sign-off passes them, and spends the
# repair on them. Sign-off and the final stage time them as constrained.
set_false_path -to [all_outputs]

# Delay the clock of registers that miss setup from a pin but launch with
# time to spare. Each gets a buffer on its clock leaf, about 12 ps at SS,
# which repair keeps while it runs.
set skew_cell BUFx2_ASAP7_75t_L
set skew_launch_slack 40.0
set skew_hold_slack 20.0
set skew_buffers {}
set late_leaves [dict create]
foreach data_pin [all_registers -data_pins] {
  if {[get_property $data_pin slack_max] >= 0.0 || [get_property $data_pin slack_min] < $skew_hold_slack} continue
  set register [get_cells -of_objects $data_pin]
  set launch [lindex [lsort -real [lmap pin [get_pins -of_objects $register -filter "direction == output"] {
    get_property $pin slack_max
  }]] 0]
  if {$launch < $skew_launch_slack} continue
  set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
  dict lappend late_leaves [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
}
dict for {leaf clock_pins} $late_leaves {
  set clock_pins [lsort -unique $clock_pins]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $clock_pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  }
  set location [list [expr {$sum_x / [llength $clock_pins]}] [expr {$sum_y / [llength $clock_pins]}]]
  set buffer [get_full_name [insert_buffer -buffer_cell $skew_cell -net $leaf -load_pins $clock_pins \
    -location $location -buffer_name useful_skew -net_name useful_skew_net]]
  lappend skew_buffers $buffer
  puts "eco: $buffer delays [llength $clock_pins] registers on $leaf"
}
foreach buffer $skew_buffers {
  [[ord::get_db_block] findInst $buffer] setDoNotTouch 1
}
detailed_placement

# Setup at SS and hold at SS and FF on extracted wires, routing what changed
hook eco_repair
foreach buffer $skew_buffers {
  [[ord::get_db_block] findInst $buffer] setDoNotTouch 0
}

hold_scan_enable
save_stage 5_3_eco
read_constraints func
report_stage 5_3_eco
