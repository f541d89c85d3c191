# Flow settings and helpers

set flow_root $::env(FLOW_ROOT)
set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Defaults that a block's settings may override
set timing_corners {SS FF}
set hold_margin 0
set repair_hold_before_route 1
set setup_margin 0
set route_layer_adjustments {}
set clock_wire_layers {}
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
set extra_gds {}
set gds_allow_empty {}

# Block settings
source $flow_root/flow/$block/setup.tcl
if {![info exists layout_dont_use_cells]} {
  set layout_dont_use_cells $dont_use_cells
}

# Kit views for one corner (SS, TT or FF)
proc liberty_files {corner} {
  global platform_dir threshold_flavours hard_blocks build_dir extra_liberty
  set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set files {}
  foreach flavour $threshold_flavours {
    foreach {group date} $groups {
      set name asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib
      set path $platform_dir/lib/NLDM/$name
      if {![file exists $path]} {
        set path $path.gz
      }
      lappend files $path
    }
  }
  foreach hard $hard_blocks {
    lappend files [file dirname $build_dir]/$hard/views/${hard}_${corner}.lib
  }
  foreach path [dict get $extra_liberty $corner] {
    lappend files $path
  }
  foreach path $files {
    if {![file exists $path]} {
      error "missing Liberty file $path"
    }
  }
  return $files
}

proc lef_files {} {
  global platform_dir threshold_flavours hard_blocks build_dir extra_lef
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $threshold_flavours {
    set tag [dict get {RVT R LVT L SLVT SL} $flavour]
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach hard $hard_blocks {
    lappend files [file dirname $build_dir]/$hard/views/$hard.lef
  }
  return [concat $files $extra_lef]
}

# Cell layouts for the GDS merge
proc gds_files {} {
  global platform_dir threshold_flavours hard_blocks build_dir extra_gds
  set files {}
  foreach flavour $threshold_flavours {
    set tag [dict get {RVT R LVT L SLVT SL} $flavour]
    lappend files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
  }
  foreach hard $hard_blocks {
    lappend files [file dirname $build_dir]/$hard/6_final.gds
  }
  return [concat $files $extra_gds]
}

# Cell name suffix of the first flavour, which gives flops, taps and clock buffers
proc cell_suffix {} {
  global threshold_flavours
  return [dict get {RVT R LVT L SLVT SL} [lindex $threshold_flavours 0]]
}

# Hooks of the tool in use, if it has any for this point
proc hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    puts "flow: hook $name"
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# Stop where an option list gives one command the same key twice. A tool
# may take the first value or the last, so a repeated key leaves the script
# unclear about what the build uses. Only for commands whose keys each take
# one value.
proc single_keys {command options} {
  set seen {}
  foreach word $options {
    if {[regexp {^-[A-Za-z_]+$} $word]} {
      if {$word in $seen} {
        error "flow: $command is given $word twice"
      }
      lappend seen $word
    }
  }
}

# Libraries of one corner, or of several corners timed together
proc read_design_libraries {corners} {
  global layout_dont_use_cells
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach path [liberty_files $corner] {
        read_liberty -corner $corner $path
      }
    }
  } else {
    foreach path [liberty_files $corners] {
      read_liberty $path
    }
  }
  set_dont_use $layout_dont_use_cells
  if {[info exists ::layout_allowed_cells]} {
    unset_dont_use $::layout_allowed_cells
  }
}

proc read_constraints {mode} {
  global flow_root sdc_files
  read_sdc $flow_root/[dict get $sdc_files $mode]
}

# Wire resistance and capacitance of the kit, for estimates. The kit prices
# clock wires at 51 ohm/um, so a block whose tree keeps to upper layers
# names them instead.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  if {[llength $::clock_wire_layers]} {
    set_wire_rc -clock -layers $::clock_wire_layers
  }
}

# A stage from the clock tree on is timed with propagated clocks, and its
# port budgets follow the mean arrival of the tree
proc load_stage {name corners mode} {
  global build_dir
  puts "flow: loading $name at $corners in $mode"
  read_db $build_dir/$name.odb
  read_design_libraries $corners
  set_wire_values
  set ::clock_tree_built [expr {[string index $name 0] >= 4}]
  if {$::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints $mode
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Let scan_en switch, so that repair buffers its net, and once the tree
# stands, hold it at every scan flop and clock gate as the shift
# constraints do. A hold check does not depend on the period, so scan_en
# changes no sooner than the mean clock arrival at the registers of each
# clock, as in shift mode, and the check at the core clock is the shift
# mode's. Its setup belongs to the 10 ns shift period and stays false here.
# Each clock's registers take scan_en from that clock's own reference
# alone. Before the tree, clocks are ideal and no hold is repaired, so its
# paths stay false.
proc release_scan_enable {} {
  set port [get_ports $::scan_enable]
  unset_case_analysis $port
  if {!$::clock_tree_built} {
    set_false_path -from $port
    return
  }

  # Take back what an earlier call set, then time the hold as in shift mode
  unset_path_exceptions -from $port
  set clocks [all_clocks]
  set add_delay {}
  foreach clock $clocks {
    set_input_delay {*}[at_mean_arrival [get_full_name $clock]] -min 0 $port {*}$add_delay
    set add_delay -add_delay
  }
  set_false_path -setup -from $port
  foreach launch $clocks {
    foreach capture $clocks {
      if {[get_full_name $launch] ne [get_full_name $capture]} {
        set_false_path -hold -from $launch -through $port -to $capture
      }
    }
  }

  # Hand scan_en to the repair only where its hold is short of the margin
  # and 20 ps more. Any change in what the repair sees moves the tile's
  # functional setup by several ps, so a tree with room is left as it is.
  set hold [path_slack [find_timing_paths -from $port -path_delay min]]
  if {$hold eq "none"} {
    puts "flow: warning: no hold path from scan_en is timed"
  } elseif {$hold >= $::hold_margin + 20} {
    set_false_path -from $port
    puts "flow: scan_en hold $hold ps as in shift, left out of the repair"
  } else {
    puts "flow: scan_en hold $hold ps as in shift, repaired with the rest"
  }
}

# Functional constraints as written, for reports and the saved stage
proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports $::scan_enable]
}

# Database for the next stage, DEF and netlist for other tools
proc save_stage {name} {
  global build_dir
  puts "flow: saving $name"
  write_db $build_dir/$name.odb.part
  write_def $build_dir/$name.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/$name.v
  file rename -force $build_dir/$name.odb.part $build_dir/$name.odb
}

# Instances by kind: all, taps and endcaps, flops, clock gates
proc instance_counts {} {
  set counts [dict create instances 0 taps 0 flops 0 clock_gates 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts instances
    if {[string match TAPCELL* $master]} {
      dict incr counts taps
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      dict incr counts flops
    } elseif {[string match ICG* $master]} {
      dict incr counts clock_gates
    }
  }
  return $counts
}

# Buffer tree of scan_en: sinks, buffers, depth, largest fanout and load
proc scan_enable_tree {} {
  set nets [list [get_nets -of_objects [get_ports $::scan_enable]]]
  set levels 0
  set buffers 0
  set sinks 0
  set most_loads 0
  set most_capacitance 0.0
  while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set most_loads [expr {max($most_loads, [llength $loads])}]
      set most_capacitance [expr {max($most_capacitance, [get_property $net capacitance])}]
      foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
          incr buffers
          lappend next_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          incr sinks
        }
      }
    }
    incr levels
    set nets $next_nets
  }
  format "%d sinks, %d buffers on %d levels, most loads %d, largest load %.1f fF" \
    $sinks $buffers $levels $most_loads $most_capacitance
}

# Least slack of some paths, or none
proc path_slack {ends} {
  if {![llength $ends]} {
    return none
  }
  format %.1f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

# Shift-mode timing of a stage. The mode switch drops the functional
# constraints, so a stage calls this last.
proc report_shift_stage {name} {
  global report_dir
  set path $report_dir/${name}_shift.rpt
  puts "flow: writing $path"
  set_mode shift
  read_constraints shift
  set_propagated_clock [all_clocks]

  # Paths from scan_en, then the mode as a whole
  set port [get_ports $::scan_enable]
  report_checks -from $port -path_delay max -fields {slew capacitance fanout} -digits 1 > $path
  report_checks -from $port -path_delay min -fields {slew capacitance fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $path
  report_worst_slack -max -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path

  # Worst slack from scan_en and of the whole mode, by corner, then the
  # slew at the enable pins
  foreach scene [get_scenes] {
    set setup [find_timing_paths -from $port -path_delay max -scenes $scene]
    set hold [find_timing_paths -from $port -path_delay min -scenes $scene]
    set mode_hold [find_timing_paths -path_delay min -scenes $scene]
    puts [format "flow: shift %s: scan_en setup %s ps, hold %s ps, worst hold of the mode %s ps" \
      [get_name $scene] [path_slack $setup] [path_slack $hold] [path_slack $mode_hold]]
  }
  set worst_slew 0.0
  foreach pin [get_pins */SE] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  puts [format "flow: shift: worst slew at an SE pin %.1f ps" $worst_slew]
  puts "flow: scan_en tree: [scan_enable_tree]"
}

# Timing and area summary of a stage
proc report_stage {name} {
  global report_dir
  set path $report_dir/$name.rpt
  puts "flow: writing $path"
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $path
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $path
  report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $path
  report_wns -digits 1 >> $path
  report_tns -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_design_area >> $path
  report_cell_usage >> $path
  set counts [instance_counts]
  set tree [scan_enable_tree]
  set file [open $path a]
  puts $file "instances [dict get $counts instances] taps [dict get $counts taps] flops [dict get $counts flops] clock_gates [dict get $counts clock_gates]"
  puts $file "scan_en tree: $tree"
  close $file
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  puts "flow: $counts"
  puts "flow: scan_en tree: $tree"
}
