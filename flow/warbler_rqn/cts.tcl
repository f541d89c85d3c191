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
clock_tree_synthesis {*}$cts_options {*}$cts_tool_options

# Hang each SRAM on the leaf of the nearest register of its own vault
# group that no clock gate feeds
proc gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}
proc free_leaves {prefix} {
  set leaves {}
  set verdicts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} continue
    if {![dict exists $verdicts [$net getName]]} {
      dict set verdicts [$net getName] [gated $net]
    }
    if {[dict get $verdicts [$net getName]]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
  return $leaves
}
# Drive each SRAM from a buffer of its own beside the leaf buffer. Hung on
# the leaf net itself, the two clock pins of an SRAM took its registers'
# clock slew to 147 ps at TT.
set sram_insts {}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  if {$inst ni $sram_insts} {
    lappend sram_insts $inst
  }
}
foreach inst $sram_insts {
  if {![regexp $sram_name_pattern [$inst getName] -> group half]} {
    error "cts: [$inst getName] names no vault group"
  }
  set leaves [free_leaves u_vault_group_$group.]
  if {![llength $leaves]} {
    error "cts: vault group $group has no register on an ungated leaf"
  }
  lassign [$inst getLocation] sram_x sram_y
  set best {}
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set leaf_buffer [[[lindex $best 1] getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "cts: leaf [[lindex $best 1] getName] of [$inst getName] is not driven by a buffer"
  }
  set branch [[$leaf_buffer findITerm A] getNet]
  set load_pins {}
  foreach pin $sram_clock_pin_names {
    [$inst findITerm $pin] connect $branch
    lappend load_pins [$inst getName]/$pin
  }
  set pin_box [[$inst findITerm [lindex $sram_clock_pin_names 0]] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set buffer [get_full_name [insert_buffer -buffer_cell $sram_clock_buffer -net [$branch getName] \
    -load_pins $load_pins -location [list $pin_x $pin_y] -buffer_name sram_clock -net_name sram_clock_net]]
  puts "cts: [$inst getName] on $buffer beside [$leaf_buffer getName]"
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
