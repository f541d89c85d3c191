# warbler_rqn link repeaters and repair

source $::env(FLOW_ROOT)/flow/lib/common.tcl

load_stage 3_1_place_gp SS func
hook place_detail
set design_block [ord::get_db_block]

release_scan_enable

# Release the test bypass too. Both modes hold it constant, so repair would
# leave its port unbuffered across the die to the eight tiles.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# Drop the buffers of global placement. Its repair ran while the cells were
# still bunched and strung small buffers every 40 um along every link.
puts "place: [llength [get_cells *]] instances before"
remove_buffers
puts "place: [llength [get_cells *]] instances without buffers"

# Middle of a pin in microns
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeat a chain from a point to the middle of some loads of a net, evenly
# on the straight line between them, which stays in the spine. With a lead,
# the first repeater stands at the start.
proc repeat_chain {net start_x start_y loads lead} {
  global link_repeater_cell link_repeater_spacing column_repeater_spacing column_link_width
  global link_lead_reach repeater_count
  set sum_x 0.0
  set sum_y 0.0
  set reach 0.0
  set width 0.0
  foreach load $loads {
    lassign [pin_location $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set reach [expr {max($reach, abs($x - $start_x) + abs($y - $start_y))}]
    set width [expr {max($width, abs($x - $start_x))}]
  }
  set target_x [expr {$sum_x / [llength $loads]}]
  set target_y [expr {$sum_y / [llength $loads]}]

  # Repeat links within one column more closely, since they detour
  set spacing $link_repeater_spacing
  if {$width < $column_link_width} {
    set spacing $column_repeater_spacing
  }
  set stages [expr {int(ceil($reach / $spacing)) - 1}]
  set last [expr {$lead && $reach > $link_lead_reach ? 0 : 1}]
  set load_pins [lmap load $loads { string cat [[$load getInst] getName] / [[$load getMTerm] getName] }]
  set nets {}
  for {set k $stages} {$k >= $last} {incr k -1} {
    set fraction [expr {double($k) / ($stages + 1)}]
    set x [expr {$start_x + ($target_x - $start_x) * $fraction}]
    set y [expr {$start_y + ($target_y - $start_y) * $fraction}]
    incr repeater_count
    # The tool appends a number to the names that it is given
    set repeater [get_full_name [insert_buffer -buffer_cell $link_repeater_cell -net [$net getName] \
      -load_pins $load_pins -location [list $x $y] -buffer_name link_repeater -net_name link_repeater_net]]
    set load_pins [list $repeater/A]
    lappend nets [[[[ord::get_db_block] findInst $repeater] findITerm Y] getNet]
  }
  return [list [expr {$stages + 1 - $last}] $nets]
}

# Repeat one link net and hold it. A tile output gets its first repeater
# at the pin, because the tile's port buffer is weak. Loads in several units
# (the tiles and vault groups that a configuration bit or the reset reaches)
# get a chain each, from a strong buffer at the driver.
proc repeat_link {net} {
  global link_root_cell repeater_count
  set driver {}
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      dict lappend groups [lindex [split [[$iterm getInst] getName] .] 0] $iterm
    }
  }
  if {$driver eq {} || [dict size $groups] == 0 || [llength [$net getBTerms]] ||
      [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  lassign [pin_location $driver] driver_x driver_y
  set held [list $net]
  if {[dict size $groups] > 1} {
    set load_pins {}
    foreach load [concat {*}[dict values $groups]] {
      lappend load_pins [[$load getInst] getName]/[[$load getMTerm] getName]
    }
    incr repeater_count
    set root [get_full_name [insert_buffer -buffer_cell $link_root_cell -net [$net getName] \
      -load_pins $load_pins -location [list $driver_x $driver_y] -buffer_name link_root -net_name link_root_net]]
    set net [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]
    lappend held $net
  }
  set lead [expr {[dict size $groups] > 1 || [[[$driver getInst] getMaster] isBlock]}]
  set stages 0
  dict for {unit loads} $groups {
    lassign [repeat_chain $net $driver_x $driver_y $loads $lead] count nets
    set stages [expr {max($stages, $count)}]
    lappend held {*}$nets
  }
  foreach held_net $held {
    $held_net setDoNotTouch 1
  }
  return $stages
}

# Repeat every link between tiles, between the tiles and the vault groups,
# and from the configuration and reset registers to the tiles. Repair
# would otherwise buffer them for a slew far sharper than their limit, at
# about 12 buffers a link, where one serves.
set repeater_count 0
suppress_message RSZ 69
set link_nets [dict create]
foreach inst [$design_block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach pattern $repeated_link_pins {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        dict set link_nets [$net getName] $net
      }
    }
  }
}
set histogram [dict create]
dict for {name net} $link_nets {
  dict incr histogram [repeat_link $net]
}
puts "place: [dict size $link_nets] link nets held, $repeater_count repeaters"
foreach stages [lsort -integer [dict keys $histogram]] {
  puts "place:   [dict get $histogram $stages] links with $stages repeaters on the longest chain"
}
detailed_placement

# Port buffers, then slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Timing with the functional constraints as written
estimate_parasitics -placement
hold_scan_enable
set_case_analysis 0 [get_ports test_mode]
save_stage 3_3_place
report_stage 3_3_place
