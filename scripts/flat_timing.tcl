# Flat timing across the hierarchy

set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(FLAT_DIR)
file mkdir $out_dir
set sram_cell fakeregfile_64x64
set passed 0
set failed 0

proc item {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $text"
  } else {
    incr ::failed
    puts "FAIL  $name: $text"
  }
}

proc finish {status} {
  puts "$::passed passed, $::failed failed"
  exit $status
}

proc input_error {text} {
  item input 0 $text
  finish 2
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    input_error "$variable names no file ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
  }
  return $::env($variable)
}

# List the kit's Liberty of one corner, every flavour, and the SRAM's one view
proc kit_liberty {corner} {
  set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} $groups {
      set path [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
      if {[llength $path] != 1} {
        input_error "no single Liberty file of $group $flavour at $corner in $::platform_dir/lib/NLDM"
      }
      lappend files [lindex $path 0]
    }
  }
  lappend files $::platform_dir/lib/NLDM/$::sram_cell.lib
  return $files
}

# Estimate the parasitics of one placed level, for runs before routing. The
# netlist is written in the same session, so that both describe one database.
if {[info exists ::env(FLAT_ESTIMATE_DEF)]} {
  set def [input_file FLAT_ESTIMATE_DEF]
  set level [file tail $out_dir]
  puts "flat: estimating parasitics of $def"
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_cell.lef
  if {[info exists ::env(FLAT_ESTIMATE_LEF)]} {
    read_lef [input_file FLAT_ESTIMATE_LEF]
  }
  foreach path [kit_liberty SS] {
    read_liberty $path
  }
  read_def $def
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $out_dir/$level.spef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$level.v
  puts "flat: wrote $out_dir/$level.spef and $level.v"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
puts "flat: mode $mode, corner $corner, $parasitics parasitics"

# Read the libraries and both netlists
set tile_netlist [input_file FLAT_TILE_NETLIST]
set top_netlist [input_file FLAT_TOP_NETLIST]
set tile_spef [input_file FLAT_TILE_SPEF]
set top_spef [input_file FLAT_TOP_SPEF]
set sdc [input_file FLAT_SDC]
foreach path [kit_liberty $corner] {
  read_liberty $path
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design warbler_rqn
puts "flat: linked $top_netlist with $tile_netlist"

# Check the eight tiles
set tiles [lsort [lmap cell [get_cells -filter "ref_name == rqn_tile" *] { get_full_name $cell }]]
set expected_tiles [lmap index {0 1 2 3 4 5 6 7} { string cat u_tile_ $index }]
if {$tiles ne $expected_tiles} {
  input_error "the top holds tiles {$tiles}, not u_tile_0 to u_tile_7"
}

# Read the top's parasitics, then each tile's from the one file
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  input_error "no parasitic annotation count in the timer's report"
}
puts "flat: read $top_spef and $tile_spef for 8 tiles"

# Check that the parasitics fit the netlists. Tie cells, unused SRAM outputs
# and unloaded outputs have no wire, which leaves well under 1% of the
# drivers bare, while netlists and parasitics of different databases leave
# several percent.
set cell_count [llength [get_cells -hierarchical *]]
item parasitics [expr {$unannotated <= 0.01 * $cell_count}] \
  "$unannotated drivers without parasitics among $cell_count cells (at most 1%)"

# Read the mode's constraints as before the tree, and hold back the port
# delays. The SDC's own pick of a reference register would count every
# register of the die here, the tiles' included, where sign-off of the top
# counts the top's own registers. Each delay is set once the tree is timed.
set ::clock_tree_built 0
set port_delays {}
proc hold_back {command args} {
  lappend ::port_delays [list $command $args]
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::timer_$command
  interp alias {} ::$command {} hold_back $command
}
set read_status [catch { read_sdc $sdc } read_error]
foreach command {set_input_delay set_output_delay} {
  interp alias {} ::$command {}
  rename ::timer_$command ::$command
}
if {$read_status} {
  input_error "the timer could not read $sdc: $read_error"
}
set_propagated_clock [all_clocks]
puts "flat: read $sdc, [llength $port_delays] port delays held back"

# Pick the reference of one clock as the top's SDC does in the top's own
# session: among the top's rising-edge registers, SRAMs and clock gates
# aside, the one whose clock arrival, midway between early and late, lies
# nearest their mean
proc reference_register {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match u_tile_* $name] || [get_property $cell ref_name] eq $::sram_cell} {
      continue
    }
    set gates_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set gates_clock 1
      }
    }
    if {$gates_clock} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) >= 1e6 || abs($late) >= 1e6} {
      input_error "no clock arrival at $name"
    }
    lappend arrivals [list $name [expr {($early + $late) / 2}] $pin]
  }
  if {![llength $arrivals]} {
    input_error "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 1 }]] / [llength $arrivals]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap arrival $arrivals {
    list [expr {abs([lindex $arrival 1] - $mean)}] {*}$arrival
  }]]]
  lassign [lindex $ranked 0] offset name arrival pin
  puts [format "flat: reference of %s is %s at %.2f ps, mean of %d top registers %.2f ps" \
    $clock $name $arrival [llength $arrivals] $mean]
  return $pin
}

# Set the port delays again, each counted from its clock's reference
set references {}
foreach delay $port_delays {
  lassign $delay command arguments
  set at [lsearch -exact $arguments -clock]
  if {$at >= 0 && [lsearch -glob $arguments -reference_pin] < 0} {
    set clock [get_full_name [get_clocks [lindex $arguments $at+1]]]
    if {![dict exists $references $clock]} {
      dict set references $clock [reference_register $clock]
    }
    set arguments [linsert $arguments $at+2 -reference_pin [dict get $references $clock]]
  }
  if {[catch { $command {*}$arguments } message]} {
    input_error "the timer refused a port delay of $sdc: $message"
  }
}

# Find the worst path of one kind, as {slack startpoint endpoint}, or empty
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc format_slack {worst} {
  if {$worst eq {}} {
    return "no path"
  }
  lassign $worst slack start end
  return [format "%.1f ps from %s to %s" $slack $start $end]
}

# Time every path between registers and SRAMs
set report [open $out_dir/report.txt w]
puts $report "Flat timing, mode $mode, corner $corner, $parasitics parasitics"
set registers [all_registers]
set setup [worst_path max -from $registers -to $registers]
set hold [worst_path min -from $registers -to $registers]
if {$setup eq {} || $hold eq {}} {
  input_error "the timer found no timed path between registers"
}
set missed [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set tns [tcl::mathop::+ 0.0 {*}[lmap end $missed { get_property $end slack }]]
item setup [expr {[lindex $setup 0] >= 0}] "worst [format_slack $setup], TNS [format %.1f $tns] ps over [llength $missed] endpoints"
item hold [expr {[lindex $hold 0] >= 0}] "worst [format_slack $hold]"
puts $report "\nWorst setup and hold paths between registers"
sta::with_output_to_variable text { report_checks -from $registers -to $registers -path_delay min_max -format full_clock_expanded -digits 1 }
puts $report $text

# Time the paths from the top's inputs and to its outputs
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set ports [open $out_dir/ports.tsv w]
puts $ports "check\tslack_ps\tstartpoint\tendpoint"
foreach {side check} {max setup min hold} {
  set ends [concat \
    [find_timing_paths -path_delay $side -from $inputs -group_path_count 20 -endpoint_path_count 1] \
    [find_timing_paths -path_delay $side -to $outputs -group_path_count 20 -endpoint_path_count 1]]
  set worst [lrange [lsort -real -index 0 [lmap end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    list [get_property $end slack] [get_full_name $start] [get_full_name $finish] $start $finish
  }]] 0 19]
  if {![llength $worst]} {
    input_error "the timer found no $check path from or to a port"
  }
  foreach path $worst {
    puts $ports [join [list $check [format %.1f [lindex $path 0]] {*}[lrange $path 1 2]] "\t"]
  }
  foreach path [lrange $worst 0 2] {
    puts "flat: port $check [format_slack $path]"
  }
  item "port $check" [expr {[lindex $worst 0 0] >= 0}] "worst [format_slack [lindex $worst 0]]"
  puts $report "\nWorst port $check path"
  sta::with_output_to_variable text {
    report_checks -path_delay $side -from [lindex $worst 0 3] -to [lindex $worst 0 4] -format full_clock_expanded -digits 1
  }
  puts $report $text
}
close $ports

# Judge every path of the mode, exceptions and clock gates included
sta::with_output_to_variable text { report_tns -digits 1 }
if {![regexp {(-?[\d.]+)\s*$} $text -> all_tns]} {
  input_error "no total negative slack in the timer's report"
}
set all_setup [worst_path max]
set all_hold [worst_path min]
item "all paths" [expr {$all_setup ne {} && $all_hold ne {} && [lindex $all_setup 0] >= 0 && [lindex $all_hold 0] >= 0}] \
  "worst setup [format_slack $all_setup], TNS $all_tns ps, worst hold [format_slack $all_hold]"

# Time each link between tiles and from tiles to the spine. A link is found
# by its driving pins alone, because a tile output and the next tile's input
# can share one net, where a second -through list finds no path. Its
# startpoint and endpoint must then lie where the wiring says.
set links [open $out_dir/links.tsv w]
puts $links "kind\tname\tsetup_ps\thold_ps\tsetup_startpoint\tsetup_endpoint\thold_startpoint\thold_endpoint"
set kinds {}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc link {kind name pattern start end} {
  set through [get_pins -quiet $pattern]
  set paths {}
  set fault {}
  foreach side {max min} {
    set worst [expr {[llength $through] ? [worst_path $side -through $through] : {}}]
    lappend paths $worst
    if {$worst eq {}} {
      set fault "no timed path"
    } elseif {![matches_any $start [lindex $worst 1]] || ![matches_any $end [lindex $worst 2]]} {
      set fault "path from [lindex $worst 1] to [lindex $worst 2]"
    }
  }
  set row [list $kind $name]
  foreach worst $paths {
    lappend row [expr {$worst eq {} ? "none" : [format %.1f [lindex $worst 0]]}]
  }
  foreach worst $paths {
    lappend row {*}[expr {$worst eq {} ? {- -} : [lrange $worst 1 2]}]
  }
  puts $::links [join $row "\t"]
  dict lappend ::kinds $kind [list $name {*}$paths $fault]
}

# Time the first-stage links, output r of tile t to input r of tile t+r
for {set source 0} {$source < 8} {incr source} {
  for {set offset 1} {$offset < 8} {incr offset} {
    set target [expr {($source + $offset) % 8}]
    link first_stage "tile $source xo_$offset to tile $target mi_$offset" \
      "u_tile_$source/xo_${offset}_valid u_tile_$source/xo_${offset}_flit*" u_tile_$source/* u_tile_$target/*
    link first_stage_credit "tile $target mi_${offset}_credit to tile $source xo_${offset}_credit" \
      u_tile_$target/mi_${offset}_credit u_tile_$target/* u_tile_$source/*
  }
}

# Time the pass-through bus down each column
foreach column {{0 1 2 3} {4 5 6 7}} {
  foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
    link pass_through "tile $upper to tile $lower" \
      "u_tile_$upper/pt_out_valid u_tile_$upper/pt_out_data*" u_tile_$upper/* u_tile_$lower/*
  }
}

# Time the middle-switch outputs and the credits back. The clock tree
# builder clones the merge's clock gates under flat names such as
# clone_6_u_vault_group_0_u_merge_..., so a vault group's end takes those
# names too.
for {set tile 0} {$tile < 8} {incr tile} {
  for {set group 0} {$group < 8} {incr group} {
    set vault_group [list u_vault_group_$group.* clone_*_u_vault_group_${group}_*]
    link middle_to_merge "tile $tile mo_$group" \
      "u_tile_$tile/mo_${group}_valid u_tile_$tile/mo_${group}_flit*" u_tile_$tile/* $vault_group
    link merge_credit "tile $tile mo_${group}_credit" u_tile_$tile/mo_${group}_credit $vault_group u_tile_$tile/*
    link reorder_credit "tile $tile rc_$group" u_tile_$tile/rc_${group}* $vault_group u_tile_$tile/*
  }
}

# Time the configuration and reset into each tile
for {set tile 0} {$tile < 8} {incr tile} {
  link configuration "tile $tile cfg_ and rst_sync_n" "u_tile_$tile/cfg_* u_tile_$tile/rst_sync_n" * u_tile_$tile/*
}
close $links

# Judge each kind of link by its worst setup and hold path
puts [format "flat: %-18s %5s  %-46s %-46s" kind links "worst setup (ps)" "worst hold (ps)"]
dict for {kind rows} $kinds {
  set faults {}
  set worst_setup {}
  set worst_hold {}
  foreach row $rows {
    lassign $row name setup hold fault
    if {$fault ne {}} {
      lappend faults "$name: $fault"
      continue
    }
    if {$worst_setup eq {} || [lindex $setup 0] < [lindex $worst_setup 1 0]} {
      set worst_setup [list $name $setup]
    }
    if {$worst_hold eq {} || [lindex $hold 0] < [lindex $worst_hold 1 0]} {
      set worst_hold [list $name $hold]
    }
  }
  set setup_text [expr {$worst_setup eq {} ? "none" : [format "%.1f at %s" [lindex $worst_setup 1 0] [lindex $worst_setup 0]]}]
  set hold_text [expr {$worst_hold eq {} ? "none" : [format "%.1f at %s" [lindex $worst_hold 1 0] [lindex $worst_hold 0]]}]
  puts [format "flat: %-18s %5d  %-46s %-46s" $kind [llength $rows] $setup_text $hold_text]
  set ok [expr {![llength $faults] && $worst_setup ne {} && [lindex $worst_setup 1 0] >= 0 && [lindex $worst_hold 1 0] >= 0}]
  set text "[llength $rows] links, setup $setup_text, hold $hold_text"
  if {[llength $faults]} {
    append text ", [llength $faults] faulty: [join [lrange $faults 0 1] {; }]"
  }
  item "links $kind" $ok $text
}

# List the worst hold paths that enter a tile, from the top's ports and
# from registers of the spine or another tile
set tile_inputs [get_pins [lsearch -all -inline -not -glob [lmap pin [get_pins -filter "direction == input" u_tile_*/*] { get_full_name $pin }] u_tile_*/clk]]
set hold_paths [open $out_dir/tile_input_hold.tsv w]
puts $hold_paths "start\thold_ps\tstartpoint\tendpoint"
foreach {start from} [list port [all_inputs] register $registers] {
  set ends [find_timing_paths -path_delay min -from $from -through $tile_inputs -group_path_count 5 -endpoint_path_count 1]
  set entering [lrange [lsort -real -index 0 [lmap end $ends {
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }]] 0 4]
  if {![llength $entering] && $start eq "register"} {
    input_error "the timer found no hold path from a register through the tiles' inputs"
  }
  if {![llength $entering]} {
    puts "flat: no hold path from a $start into a tile"
  }
  foreach path $entering {
    puts $hold_paths [join [list $start [format %.1f [lindex $path 0]] {*}[lrange $path 1 2]] "\t"]
    puts "flat: hold into a tile from a $start, [format_slack $path]"
  }
}
close $hold_paths

# Report the longest first-stage link in full
puts $report "\nTile 0 xo_7 to tile 7 mi_7"
sta::with_output_to_variable text {
  report_checks -path_delay min_max -format full_clock_expanded -digits 1 \
    -through [get_pins "u_tile_0/xo_7_valid u_tile_0/xo_7_flit*"]
}
puts $report $text
sta::with_output_to_variable text { report_clock_latency -digits 1 }
puts $report "\nClock latency\n$text"
close $report

# Write the clock arrival at every register and SRAM clock pin of the die,
# for the skew check. Early and late arrivals carry the derates.
set srams [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_cell" *] { get_full_name $cell }]
set sram_pins [get_pins -quiet [concat {*}[lmap sram $srams { list $sram/rclk $sram/wclk }]]]
if {[llength $sram_pins] != 2 * [llength $srams] || ![llength $srams]} {
  input_error "found [llength $sram_pins] clock pins on [llength $srams] SRAMs"
}
set arrivals [open $out_dir/clock_arrivals.tsv w]
puts $arrivals "# mode $mode corner $corner parasitics $parasitics"
puts $arrivals "clock\tgroup\tpin\tearly_ps\tlate_ps"
set sinks 0
set unreached {}
foreach clock [lmap object [all_clocks] { get_full_name $object }] {
  set clock_pins [all_registers -rise_clock $clock -clock_pins -edge_triggered]
  if {$clock eq "clk"} {
    set clock_pins [concat $clock_pins $sram_pins]
  }
  foreach pin [lsort -unique $clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(u_tile_\d)/} $name -> tile]} {
      set group $tile
    } elseif {[lsearch -exact $srams [file dirname $name]] >= 0} {
      set group sram
    } else {
      set group top
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
      set early [format %.2f $early]
      set late [format %.2f $late]
    } else {
      lappend unreached $name
    }
    puts $arrivals [join [list $clock $group $name $early $late] "\t"]
    incr sinks
  }
}
close $arrivals
puts "flat: wrote $sinks clock arrivals to $out_dir/clock_arrivals.tsv"
set text "[expr {$sinks - [llength $unreached]}] of $sinks register and SRAM clock pins have a clock arrival"
if {[llength $unreached]} {
  append text ", not [join [lrange $unreached 0 2] {, }]"
}
item "clock pins" [expr {![llength $unreached]}] $text
puts "flat: paths in $out_dir/report.txt, links in $out_dir/links.tsv"
if {$parasitics ne "extracted"} {
  puts "flat: note: parasitics are $parasitics, so these figures are not sign-off figures"
}
finish [expr {$failed ? 1 : 0}]
