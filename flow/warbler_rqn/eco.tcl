# warbler_rqn routed ECO for slew limits

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 5_4_route $timing_corners func
set_cut_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract afresh, since the routed repair changed nets after the stage's
# SPEF was written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_5_eco_start.spef
read_spef $build_dir/5_5_eco_start.spef
read_constraints func

# List the pins over their slew limit on extracted wires
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set violators [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set violators $pin [list $limit $slew]
    }
  }
  return $violators
}
set violators [slew_violators]
puts "eco: [dict size $violators] pins over their slew limit"

# A link net that the router took far round has more wire than its driver
# can take. Put a repeater halfway between its driver and the load, so
# that each half is routed afresh with half the distance.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
# A driver over its limit has all of its loads repeated, each other pin
# over its limit alone.
set repeated [dict create]
dict for {name figures} $violators {
  set pin [get_pins $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin direction] eq "output"} {
    dict set repeated $net [get_full_name [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
  } elseif {![dict exists $repeated $net] || [get_property [get_pins [lindex [dict get $repeated $net] 0]] direction] ne "output"} {
    dict lappend repeated $net $name
  }
  puts [format "eco: %s at %.1f ps (limit %.1f)" $name [lindex $figures 1] [lindex $figures 0]]
}
global_route -start_incremental
set count 0
dict for {net loads} $repeated {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  lassign [pin_location $driver] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [pin_location $load] load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  insert_buffer -buffer_cell $link_repeater_cell -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name slew_repeater -net_name slew_repeater_net
  puts [format "eco: %s, repeater for %d loads at (%.1f, %.1f) from (%.1f, %.1f)" $net [llength $loads] $x $y $driver_x $driver_y]
  incr count
}

# Ends under the hold floor at SS get one buffer before their pin, placed
# at the pin. Only ends with setup room for it at SS are taken.
set floor_ends [find_timing_paths -path_delay min -corner SS -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $hold_floor_ss]
puts "eco: [llength $floor_ends] ends under the hold floor of $hold_floor_ss ps at SS"
set floor_count 0
foreach path $floor_ends {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne "input"} {
    puts "eco: $name is a port, left as it is"
    continue
  }
  set setup [lindex [find_timing_paths -path_delay max -corner SS -to $pin] 0]
  if {$setup eq "" || [get_property $setup slack] < $setup_margin + 50} {
    puts "eco: $name has too little setup slack for a hold buffer, left as it is"
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  lassign [pin_location $pin] x y
  insert_buffer -buffer_cell $hold_floor_cell -net $net -load_pins [list $name] \
    -location [list $x $y] -buffer_name hold_floor -net_name hold_floor_net
  puts [format "eco: %s, hold %.1f ps at SS, setup %.1f ps: buffer at (%.1f, %.1f)" \
    $name [get_property $path slack] [get_property $setup slack] $x $y]
  incr floor_count
}
puts "eco: $floor_count hold buffers added for the floor at SS"

# Legalize the new repeaters, and route again every net whose pins moved
set locations [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $count repeaters added, [llength $moved] cells placed or moved, [llength $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/5_5_eco_drc.rpt -verbose 1
check_placement

# Check the limits and timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_5_eco.spef
read_spef $build_dir/5_5_eco.spef
read_constraints func
set left [slew_violators]
puts "eco: [dict size $left] pins over their slew limit after the ECO"
set under [find_timing_paths -path_delay min -corner SS -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $hold_floor_ss]
puts "eco: [llength $under] ends under the hold floor at SS after the ECO"
foreach path $under {
  puts [format "eco: %s still at %.1f ps of hold at SS" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
dict for {name figures} $left {
  puts [format "eco: %s still at %.1f ps (limit %.1f)" $name [lindex $figures 1] [lindex $figures 0]]
}
save_stage 5_5_eco
report_stage 5_5_eco
