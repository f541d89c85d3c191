# Timing margins at the buffers added in layout

set platform_dir $::env(PLATFORM_DIR)
set mode $::env(MARGIN_MODE)
set corner $::env(MARGIN_CORNER)
set out_path $::env(MARGIN_OUT)
set sram_cell fakeregfile_64x64
set tile_cell rqn_tile

proc input_error {text} {
  puts "FAIL  input: $text"
  exit 2
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    input_error "$variable names no file ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
  }
  return $::env($variable)
}

# Read the kit's views of the corner, the SRAM's one view and the tile's
set netlist [input_file MARGIN_NETLIST]
set tile_lef [input_file MARGIN_TILE_LEF]
set spef [input_file MARGIN_SPEF]
set sdc [input_file MARGIN_SDC]
set tile_liberty [input_file MARGIN_TILE_LIBERTY]
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
  foreach {group date} $groups {
    set path [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    if {[llength $path] != 1} {
      input_error "no single Liberty file of $group $flavour at $corner in $platform_dir/lib/NLDM"
    }
    read_liberty [lindex $path 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$sram_cell.lib
read_liberty $tile_liberty
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_cell.lef
read_lef $tile_lef
read_verilog $netlist
link_design warbler_rqn
puts "margins: linked $netlist at $corner"

# Read the parasitics, then the mode's constraints with the tree built
read_spef $spef
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  input_error "no parasitic annotation count in the timer's report"
}
set cell_count [llength [get_cells *]]
if {$unannotated > 0.01 * $cell_count} {
  input_error "$unannotated drivers without parasitics among $cell_count cells"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "margins: read $spef and $sdc, $unannotated of $cell_count drivers without parasitics"

# Largest of the rise and fall values of a pin property, or NA
proc worst_of {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return NA
  }
  return [tcl::mathfunc::max {*}$values]
}

proc smallest_of {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return NA
  }
  return [tcl::mathfunc::min {*}$values]
}

proc difference {late early} {
  if {$late eq "NA" || $early eq "NA"} {
    return NA
  }
  return [expr {$late - $early}]
}

proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return NA
}

# Write one row for each buffer or inverter that a layout step named
set layout_names {^(link_repeater|link_root|wire|hold|input|output|load_slew|max_length|rebuffer|clkgate_enable)[0-9]+$}
set out [open $out_path.part w]
puts $out "name\tmaster\tdriver\tinput_net\toutput_net\tdriver_setup_slack\tsetup_slack\thold_slack\tinput_slew\toutput_slew\tload_slew\tlate_delay\tearly_delay"
set rows 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp $layout_names $name]} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|HB|INV)} $master]} continue
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set output_net [get_nets -of_objects $output]
  set input_net [get_nets -of_objects $input]
  set driver port
  set driver_slack NA
  foreach pin [get_pins -quiet -of_objects $input_net -filter "direction == output"] {
    set driver [get_property [get_cells -of_objects $pin] ref_name]
    set driver_slack [get_property $pin slack_max]
  }
  set load_slew 0.0
  foreach load [get_pins -quiet -of_objects $output_net -filter "direction == input"] {
    set slew [worst_of $load slew_max]
    if {$slew ne "NA" && $slew > $load_slew} {
      set load_slew $slew
    }
  }
  set late_delay [difference [worst_of $output arrival_max] [worst_of $input arrival_max]]
  set early_delay [difference [smallest_of $output arrival_min] [smallest_of $input arrival_min]]
  puts $out [join [list $name $master $driver [get_full_name $input_net] [get_full_name $output_net] \
    [number $driver_slack] [number [get_property $output slack_max]] [number [get_property $output slack_min]] \
    [number [worst_of $input slew_max]] [number [worst_of $output slew_max]] [number $load_slew] \
    [number $late_delay] [number $early_delay]] "\t"]
  incr rows
  if {$rows % 20000 == 0} {
    puts "margins: $rows buffers timed"
  }
}
close $out
if {$rows == 0} {
  input_error "no buffer of a layout step in $netlist"
}
file rename -force $out_path.part $out_path
puts "margins: wrote $rows buffers in $mode at $corner to $out_path"
