# Repeater chains on RC lines

proc input_error {text} {
  puts "FAIL  input: $text"
  exit 2
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    input_error "$variable names no file"
  }
  return $::env($variable)
}

# Read the kit's views of the slow corner and the tile's
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(SPACING_CORNER)
foreach flavour {RVT LVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set path [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    if {[llength $path] != 1} {
      input_error "no single Liberty file of $group $flavour at $corner in $platform_dir/lib/NLDM"
    }
    read_liberty [lindex $path 0]
  }
}
read_liberty [input_file SPACING_TILE_LIBERTY]

# Check every repeater cell before the netlist names it
set cells $::env(SPACING_CELLS)
foreach cell $cells {
  if {[llength [get_lib_cells -quiet */$cell]] != 1} {
    input_error "no single cell $cell in the Liberty files of $corner"
  }
}

read_verilog [input_file SPACING_NETLIST]
link_design spacing_chains
read_spef [input_file SPACING_SPEF]
puts "spacing: linked [llength [get_cells *]] cells at $corner"

# Time from one input of a period that no chain comes near
create_clock -name clk -period 943
set_input_delay 0 -clock clk [get_ports in]
set_input_transition $::env(SPACING_INPUT_SLEW) [get_ports in]

proc worst_of {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      input_error "no $property at [get_full_name $pin]"
    }
    lappend values $value
  }
  return [tcl::mathfunc::max {*}$values]
}

# Take the larger of the rise and fall differences, since a buffer keeps
# the edge
proc stage_delay {from to} {
  set values {}
  foreach edge {rise fall} {
    lappend values [expr {[get_property $to arrival_max_$edge] - [get_property $from arrival_max_$edge]}]
  }
  return [tcl::mathfunc::max {*}$values]
}

# Write each cell's area and input load
set out [open $::env(SPACING_OUT).part w]
foreach cell $cells {
  set lib_cell [get_lib_cells */$cell]
  set input [get_lib_pins */$cell/A]
  puts $out "cell\t$cell\t[get_property $lib_cell area]\t[get_property $input capacitance]"
}

# Ask for a slew before any arrival. This timer crashed on an arrival that
# was asked for first.
set load_pin [get_pins ch0_tile/$::env(SPACING_TILE_PIN)]
worst_of $load_pin slew_max
puts $out "tile\t$::env(SPACING_TILE_PIN)\t[get_property [get_lib_pins */$::env(SPACING_TILE_PIN)] capacitance]"

# Measure the third stage, whose input slew has settled, and the last one
# into the tile pin
set chains [expr {$::env(SPACING_CHAINS)}]
for {set index 0} {$index < $chains} {incr index} {
  set start [get_pins ch${index}_r2/A]
  set driver [get_pins ch${index}_r2/Y]
  set end [get_pins ch${index}_r3/A]
  set last [get_pins ch${index}_r3/Y]
  set tile [get_pins ch${index}_tile/$::env(SPACING_TILE_PIN)]
  puts $out [join [list chain $index \
    [format %.2f [stage_delay $start $end]] [format %.2f [stage_delay $driver $end]] [format %.2f [worst_of $end slew_max]] \
    [format %.2f [stage_delay $last $tile]] [format %.2f [worst_of $tile slew_max]]] "\t"]
  if {($index + 1) % 200 == 0} {
    puts "spacing: [expr {$index + 1}] of $chains chains timed"
  }
}
close $out
file rename -force $::env(SPACING_OUT).part $::env(SPACING_OUT)
puts "spacing: wrote $chains chains to $::env(SPACING_OUT)"
