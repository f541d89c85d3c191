# Integration checks of a placed block

# Constraints that match nothing. Each query of the SDC that returns nothing
# is noted while the file is read.
proc read_constraints_checked {mode} {
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::checked_QUERY {*}$args]]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  try {
    read_constraints $mode
  } finally {
    foreach query $queries {
      rename $query {}
      rename ::checked_$query $query
    }
  }
  set lines [lmap entry $::unmatched_queries { string cat "  " $entry }]
  return [list [llength $lines] $lines]
}

# Endpoints that no constraint times
proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -verbose }
  set lines [lsearch -all -inline -regexp [split $text "\n"] {^  \S}]
  return [list [llength $lines] $lines]
}

# Macros outside the core, off the manufacturing grid, unplaced or overlapping
proc illegal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set lines {}
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend lines "  $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend lines "  $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend lines "  $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend lines "  $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [llength $lines] [linsert $lines 0 "  $count macros checked"]]
}

# Supply pins on no net, and supply nets whose straps and rails fall apart.
# Cells touch the rails only once legalized, so the grid is checked alone.
proc unconnected_supplies {} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend lines "  [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend lines "  grid of [$net getName]: $message"
    }
  }
  return [list [llength $lines] $lines]
}

# One section a check, with its count, for the report reader
proc write_check_report {path name result} {
  lassign $result count lines
  set file [open $path w]
  puts $file "check $name"
  puts $file "count $count"
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts "checks: $name $count"
}
