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

  # Space the repeaters by the layers of the link's plan. Links within one
  # column run along the tiles' pin edges and detour on any layer, so they
  # are repeated more closely.
  global planned_spacing planned_cell
  set spacing [dict get $planned_spacing [$net getName]]
  set repeater_cell [dict get $planned_cell [$net getName]]
  if {$width < $column_link_width} {
    set spacing $column_repeater_spacing
    set repeater_cell $link_repeater_cell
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
    set repeater [get_full_name [insert_buffer -buffer_cell $repeater_cell -net [$net getName] \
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
    set root_net [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]
    dict set ::planned_spacing [$root_net getName] [dict get $::planned_spacing [$net getName]]
    dict set ::planned_cell [$root_net getName] [dict get $::planned_cell [$net getName]]
    set net $root_net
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
    set driver_inst [[$held_net getFirstOutput] getInst]
    if {[regexp {^link_(repeater|root)} [$driver_inst getName]]} {
      $driver_inst setDoNotTouch 1
    }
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

# Plan the layers of the links. The longest go on the upper layers, as
# long as their wires across every cut of the spine stay within a share of
# the free tracks of the upper vertical layers there. The others are left
# to the router.
proc vertical_span {net} {
  set low {}
  set high {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    if {$low eq {} || $y < $low} { set low $y }
    if {$high eq {} || $y > $high} { set high $y }
  }
  list $low $high
}

# Free tracks of a vertical layer across the spine at one height, less
# those under the power straps
proc free_tracks {layer_name y} {
  global design_block spine_left spine_right
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_pitch [expr {[$layer getPitch] / 2}]
  set cut_y [ord::microns_to_dbu $y]
  set covered {}
  foreach net_name {VDD VSS} {
    foreach swire [[$design_block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {[$wire yMin] > $cut_y || [$wire yMax] < $cut_y} continue
        lappend covered [list [expr {[$wire xMin] - $half_pitch}] [expr {[$wire xMax] + $half_pitch}]]
      }
    }
  }
  set count 0
  foreach x [[$design_block findTrackGrid $layer] getGridX] {
    if {$x < [ord::microns_to_dbu $spine_left] || $x > [ord::microns_to_dbu $spine_right]} continue
    set free 1
    foreach span $covered {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}

set die_box [$design_block getDieArea]
set core_box [$design_block getCoreArea]
set spine_left [expr {[ord::dbu_to_microns [$die_box xMax]] / 2 - $spine_width / 2}]
set spine_right [expr {$spine_left + $spine_width}]
set cut_heights {}
for {set y [expr {[ord::dbu_to_microns [$core_box yMin]] + $link_cut_step}]} \
    {$y < [ord::dbu_to_microns [$core_box yMax]]} {set y [expr {$y + $link_cut_step}]} {
  lappend cut_heights $y
}
set middle [lindex $cut_heights [expr {[llength $cut_heights] / 2}]]
set budget 0
foreach layer_name $upper_vertical_layers {
  set tracks [free_tracks $layer_name $middle]
  puts [format "place: %d free %s tracks across the spine at %.1f um" $tracks $layer_name $middle]
  incr budget $tracks
}
set budget [expr {int($budget * $upper_track_share)}]
puts "place: up to $budget link wires across any cut on [join $upper_vertical_layers { and }]"

set spans {}
dict for {name net} $link_nets {
  lassign [vertical_span $net] low high
  lappend spans [list $name [expr {$high - $low}] $low $high]
}
set demand [lrepeat [llength $cut_heights] 0]
set planned_spacing [dict create]
set planned_cell [dict create]
set plan [dict create $upper_link_layers {} {} {}]
foreach span [lsort -real -decreasing -index 1 $spans] {
  lassign $span name length low high
  set crossed {}
  set fits [expr {$length >= $upper_link_reach}]
  for {set i 0} {$fits && $i < [llength $cut_heights]} {incr i} {
    set y [lindex $cut_heights $i]
    if {$y > $low && $y < $high} {
      lappend crossed $i
      if {[lindex $demand $i] + 1 > $budget} { set fits 0 }
    }
  }
  if {$fits} {
    foreach i $crossed { lset demand $i [expr {[lindex $demand $i] + 1}] }
    dict lappend plan $upper_link_layers [dict get $link_nets $name]
    dict set planned_spacing $name $upper_repeater_spacing
    dict set planned_cell $name $upper_repeater_cell
  } else {
    dict lappend plan {} [dict get $link_nets $name]
    dict set planned_spacing $name $link_repeater_spacing
    dict set planned_cell $name $link_repeater_cell
  }
}
set link_layer_plan {}
dict for {layers nets} $plan {
  puts "place: [llength $nets] link nets on [expr {$layers eq {} ? {the router's choice} : $layers}]"
  lappend link_layer_plan $layers $nets
}

# Report the plan by link group, from the tile pin that each net joins
set groups [dict create]
dict for {name net} $link_nets {
  set group other
  foreach iterm [lsort -command {apply {{a b} {expr {[$b isOutputSignal] - [$a isOutputSignal]}}}} [$net getITerms]] {
    if {[[[$iterm getInst] getMaster] getName] ne $tile_cell} continue
    regexp {^([a-z]+)_} [[$iterm getMTerm] getName] -> group
    break
  }
  set layers [expr {[dict get $planned_spacing $name] == $upper_repeater_spacing ? $upper_link_layers : "router"}]
  dict incr groups "$group $layers"
}
foreach key [lsort [dict keys $groups]] {
  puts "place:   [dict get $groups $key] nets of pins [lindex $key 0]_* on [lindex $key 1]"
}
puts [format "place: at most %d planned link wires across a cut" [tcl::mathfunc::max {*}$demand]]
hook link_layers

set histogram [dict create]
dict for {name net} $link_nets {
  dict incr histogram [repeat_link $net]
}
puts "place: [dict size $link_nets] link nets held, $repeater_count repeaters"
foreach stages [lsort -integer [dict keys $histogram]] {
  puts "place:   [dict get $histogram $stages] links with $stages repeaters on the longest chain"
}
detailed_placement

# Give every constant input its own tie cell. Left to repair, the 1,024
# SRAM write-mask pins on shared ties came back as load misses in every
# round of the routed repair once the links had their layer plan.
repair_tie_fanout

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
