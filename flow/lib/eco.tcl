# Timing ECO on the routed database

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 5_2_route $timing_corners func

# Count each late output budget from the reference register's late arrival
# at SS, as sign-off's timer does. This timer takes the early arrival there,
# plus the part of the tree that the launch shares, and read the outputs
# about 27 ps worse than sign-off. One value serves both corners, so outputs
# read easier at FF than at sign-off. Early budgets keep their reference pin,
# on which this timer is the stricter.
proc count_outputs_from_late_reference {} {
  # List the budgets as the timer holds them
  set listing $::build_dir/5_3_eco.budgets.sdc
  write_sdc $listing
  set file [open $listing]
  set lines [split [read $file] "\n"]
  close $file

  # Group the late ones by clock, edges, reference pin and value
  set budgets [dict create]
  foreach line $lines {
    if {![string match "set_output_delay *" $line] || [string first " -reference_pin " $line] < 0} continue
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] ((?:-\S+ )*)-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
      $line -> delay clock flags reference ports]} {
      error "eco: cannot read the output budget \"$line\""
    }
    set flags [lsearch -all -inline -not -exact $flags -add_delay]
    foreach flag $flags {
      if {$flag ni {-rise -fall -max -min}} {
        error "eco: cannot count an output budget with $flag: $line"
      }
    }
    if {"-min" in $flags} continue
    dict lappend budgets [list $clock [lsearch -all -inline -not -exact $flags -max] $reference $delay] {*}$ports
  }
  if {![dict size $budgets]} {
    error "eco: no output budget counts from a reference pin in $listing"
  }

  # Set each group again from the clock edge, less the latest arrival, which is that of SS
  set count 0
  dict for {key ports} $budgets {
    lassign $key clock edges reference delay
    set late [get_property [get_pins $reference] arrival_max_rise]
    if {![string is double -strict $late]} {
      error "eco: reference pin $reference has no late arrival ($late)"
    }
    set_output_delay -clock $clock {*}$edges -max [expr {$delay - $late}] [get_ports $ports]
    incr count [llength $ports]
    puts [format "eco: %d output budgets of %s ps count from %.1f ps, the late arrival at %s" \
      [llength $ports] $delay $late $reference]
  }
  puts "eco: $count late output budgets count from the clock edge"
}

# Read the budgets again on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.start.spef
read_spef $build_dir/5_3_eco.start.spef
read_constraints func
release_scan_enable
count_outputs_from_late_reference
puts "eco: timing before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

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
count_outputs_from_late_reference
report_stage 5_3_eco
