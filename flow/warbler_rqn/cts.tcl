# warbler_rqn clock tree and repair

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/warbler_rqn/links.tcl

load_stage 3_3_place $timing_corners func
hook cts
release_scan_enable
set design_block [ord::get_db_block]

# Take the SRAM clock pins off the clock. The tree builder would give the
# SRAMs a macro tree of their own, clocked well before their registers.
set sram_clock_pins {}
foreach inst [$design_block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName]/$pin has no net"
    }
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock"

# Build the tree
set cts_options {}
set cts_tool_options {}
source $flow_root/flow/$block/clock.tcl
hook cts_options
single_keys clock_tree_synthesis [concat $cts_options $cts_tool_options]
clock_tree_synthesis {*}$cts_options {*}$cts_tool_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free nets of the core clock, which no clock gate feeds, leaves last
set free_nets {}
set queue [list [[$design_block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Free nets that pass within reach of a point, in microns
proc nets_within {x y reach} {
  set found {}
  set limit [ord::microns_to_dbu $reach]
  foreach net $::free_nets {
    if {[$net getFirstOutput] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok pin_x pin_y
      if {$ok && abs($pin_x - $x) + abs($pin_y - $y) <= $limit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Time the tree without derates while the SRAMs and tiles are hung, so
# that arrivals compare with the tile timing view. The constraints are
# read again after.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Mean arrival at the top's own registers
set arrival_sum 0.0
set register_count 0
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in [list $sram_cell $tile_cell]} continue
  set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
set register_arrival [expr {$arrival_sum / $register_count}]
puts [format "cts: %d registers reached at %.1f ps on average" $register_count $register_arrival]

# Internal clock latency of the tile at the slow corner, halfway between
# its earliest and latest register, from the tile timing view at a given
# clock pin slew
proc tile_internal_latency {slew} {
  set path [lsearch -inline [liberty_files SS] */$::tile_cell*]
  set file [open $path]
  set text [read $file]
  close $file
  set clock_text [string range $text [string first {pin("clk")} $text] end]
  if {![regexp {min_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"} $clock_text -> template early]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*.\s*values\("([^"]+)"} $clock_text -> late]
      || ![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index]} {
    error "cts: no clock tree latency of clk in $path"
  }
  set index [split $index ,]
  set step 1
  while {$step < [llength $index] - 1 && $slew > [lindex $index $step]} {
    incr step
  }
  set share [expr {($slew - [lindex $index $step-1]) / ([lindex $index $step] - [lindex $index $step-1])}]
  set sum 0.0
  foreach values [list [split $early ,] [split $late ,]] {
    set low [lindex $values $step-1]
    set sum [expr {$sum + $low + $share * ([lindex $values $step] - $low)}]
  }
  return [expr {$sum / 2}]
}

# Hang the SRAM clock pins on the register tree, each SRAM from a buffer
# of its own at its pins, first on a free net within reach
set hung [dict create]
set sram_insts {}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  if {$inst ni $sram_insts} {
    lappend sram_insts $inst
  }
}
foreach inst $sram_insts {
  lassign [[$inst findITerm [lindex $sram_clock_pin_names 0]] getAvgXY] ok pin_x pin_y
  set start [lindex [nets_within $pin_x $pin_y $clock_hang_reach] end]
  if {$start eq ""} {
    error "cts: no free clock net within $clock_hang_reach um of [$inst getName]"
  }
  set load_pins {}
  foreach pin $sram_clock_pin_names {
    [$inst findITerm $pin] connect $start
    lappend load_pins [$inst getName]/$pin
  }
  set box [$inst getBBox]
  set outward [expr {2 * $pin_x > [$box xMin] + [$box xMax] ? 1 : -1}]
  set buffer_x [expr {[ord::dbu_to_microns $pin_x] + $outward * $sram_clock_buffer_inset}]
  set buffer [insert_buffer -buffer_cell [lindex $sram_clock_buffers 0] -net [$start getName] -load_pins $load_pins \
    -location [list $buffer_x [ord::dbu_to_microns $pin_y]] -buffer_name sram_clock -net_name sram_clock_net]
  dict set hung [get_full_name $buffer] $register_arrival
}

# Put a buffer in front of each tile clock pin, level with the pin and
# inside the spine. Its target is the arrival at which the tile registers
# centre on the top's own.
estimate_parasitics -placement
set die_box [$design_block getDieArea]
set spine_x [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
foreach inst [$design_block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} continue
  set pin [$inst findITerm clk]
  set internal [tile_internal_latency [get_property [get_pins [pin_name $pin]] slew_max_rise]]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set buffer_x [expr {[ord::dbu_to_microns $pin_x] + ($spine_x > $pin_x ? 1 : -1) * $tile_clock_buffer_inset}]
  set buffer [insert_buffer -buffer_cell [lindex $tile_clock_buffers 0] -net [[$pin getNet] getName] -load_pins [list [pin_name $pin]] \
    -location [list $buffer_x [ord::dbu_to_microns $pin_y]] -buffer_name tile_clock -net_name tile_clock_net]
  dict set hung [get_full_name $buffer] [expr {$register_arrival - $internal}]
  puts [format "cts: [$inst getName] internal latency %.1f ps" $internal]
}

# Move each new buffer's input to the free net whose arrival brings its
# loads nearest their target
proc hang_round {round} {
  global design_block hung candidates
  estimate_parasitics -placement
  set worst 0.0
  dict for {name target} $hung {
    set inst [$design_block findInst $name]
    set input [$inst findITerm A]
    set error [expr {[late_arrival [buffer_load $inst]] - $target}]
    set worst [expr {max($worst, abs($error))}]
    set wanted [expr {[late_arrival [[$input getNet] getFirstOutput]] - $error}]
    set best {}
    foreach net [dict get $candidates $name] {
      set miss [expr {abs([late_arrival [$net getFirstOutput]] - $wanted)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
    }
    if {[lindex $best 1] ne [$input getNet]} {
      $input disconnect
      $input connect [lindex $best 1]
    }
  }
  puts [format "cts: round %s, worst miss %.1f ps" $round $worst]
}

proc buffer_load {inst} {
  set output [$inst findITerm Y]
  return [lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0]
}

set candidates [dict create]
dict for {name target} $hung {
  lassign [[$design_block findInst $name] getLocation] x y
  dict set candidates $name [nets_within $x $y $clock_hang_reach]
}
for {set round 1} {$round <= 3} {incr round} {
  hang_round $round
}

# Try each cell of a buffer's list, each with its own best net, and keep
# the pair that lands nearest the target, the standing one included
proc keep_nearest {} {
  global design_block hung choices
  estimate_parasitics -placement
  dict for {name target} $hung {
    set inst [$design_block findInst $name]
    set miss [expr {abs([late_arrival [buffer_load $inst]] - $target)}]
    if {![dict exists $choices $name] || $miss < [lindex [dict get $choices $name] 0]} {
      dict set choices $name [list $miss [$inst getMaster] [[$inst findITerm A] getNet]]
    }
  }
}

proc hang_best {} {
  global design_block hung choices sram_clock_buffers tile_clock_buffers
  set choices [dict create]
  keep_nearest
  set choice_count [expr {max([llength $sram_clock_buffers], [llength $tile_clock_buffers])}]
  for {set choice 0} {$choice < $choice_count} {incr choice} {
    dict for {name target} $hung {
      set cells [expr {[string match sram_clock* $name] ? $sram_clock_buffers : $tile_clock_buffers}]
      set cell [lindex $cells [expr {min($choice, [llength $cells] - 1)}]]
      [$design_block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
    }
    hang_round "$choice.1"
    hang_round "$choice.2"
    keep_nearest
  }
  dict for {name choice} $choices {
    lassign $choice miss master net
    set inst [$design_block findInst $name]
    $inst swapMaster $master
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
  }
}

hang_best

# Move a tree buffer that feeds a tile buffer alone beside it, so that its
# net from the tree comes across the spine and not along the tile edge,
# then balance again
foreach name [dict keys $hung] {
  if {![string match tile_clock* $name]} continue
  set inst [$design_block findInst $name]
  set feed [[[$inst findITerm A] getNet] getFirstOutput]
  if {$feed eq "NULL" || [llength [[$feed getNet] getITerms]] != 2} continue
  set feed_inst [$feed getInst]
  if {![string match BUF* [[$feed_inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set step [expr {($spine_x > $x ? 1 : -1) * [ord::microns_to_dbu 3]}]
  $feed_inst setLocation [expr {$x + $step}] $y
  puts "cts: [$feed_inst getName] moved beside $name"
}
hang_best

# Remove tree buffers left without a load, leaves first
set removed 0
foreach net [lreverse $free_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  incr removed
}
puts "cts: $removed unloaded tree buffers removed"

# Keep the new buffers as they are through repair
set_dont_touch [dict keys $hung]
estimate_parasitics -placement
dict for {name target} $hung {
  set inst [$design_block findInst $name]
  set load [buffer_load $inst]
  puts [format "cts: %s by %s on %s, %.1f ps for %.1f" [pin_name $load] [[$inst getMaster] getName] \
    [[[$inst findITerm A] getNet] getName] [late_arrival $load] $target]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1

# Arrivals at the tile clock pins
set tile_arrivals {}
foreach pin [get_pins u_tile_*/clk] {
  lappend tile_arrivals [get_property $pin arrival_max_rise]
}
set tile_arrivals [lsort -real $tile_arrivals]
puts [format "cts: tile clock pins from %.1f to %.1f ps, %.1f ps apart" [lindex $tile_arrivals 0] \
  [lindex $tile_arrivals end] [expr {[lindex $tile_arrivals end] - [lindex $tile_arrivals 0]}]]

# Read the constraints again, so that port budgets follow the mean arrival
# of the tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
release_scan_enable

# Setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold_on_links -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
hold_scan_enable
save_stage 4_1_cts
report_stage 4_1_cts
report_clock_skew -digits 1 > $report_dir/4_1_cts_skew.rpt
report_clock_skew -digits 1
