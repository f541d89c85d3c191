# Scan chain stitching by location

set stitch_block [ord::get_db_block]

# Clock port that reaches a pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net of a flop's QN, made if the flop drives nothing yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_link"]
    $iterm connect $net
  }
  return $net
}

# Order of a strip whose chain starts and ends on one edge. The chain runs
# away from the edge through the half of the strip nearer its input and
# back through the other half, snaking through bands of four rows across
# each half, so that its first and last flops both lie near the edge.
proc edge_snake {share across in_x in_y row_band} {
  set lengthwise [expr {3 - $across}]
  set port_across [expr {$across == 1 ? $in_x : $in_y}]
  set port_edge [expr {$across == 1 ? $in_y : $in_x}]

  # Halves across the strip, the one nearer the input first
  set sorted [lsort -integer -index $across $share]
  set low [lindex $sorted 0 $across]
  set high [lindex $sorted end $across]
  if {abs($port_across - $high) < abs($port_across - $low)} {
    set sorted [lreverse $sorted]
  }
  set half [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]

  # Bands by distance from the edge, outward in the first half and back in the second
  set order {}
  foreach flops $halves outward {1 0} {
    set banded {}
    foreach place $flops {
      set band [expr {int(abs([lindex $place $lengthwise] - $port_edge) / $row_band)}]
      set key [lindex $place $across]
      if {$band % 2} {
        set key [expr {-$key}]
      }
      lappend banded [list [expr {$outward ? $band : -$band}] $key [lindex $place 0]]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Scan flops by clock
set flops_by_clock {}
foreach inst [$stitch_block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $source $inst
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $scan_chains $clock]} {
    error "scan_stitch: [llength [dict get $flops_by_clock $clock]] scan flops on $clock, which has no chains"
  }
}

set row_band [expr {4 * 0.27 * [$stitch_block getDbUnitsPerMicron]}]
set stale_nets {}
dict for {clock chains} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set flops [dict get $flops_by_clock $clock]

  # Chain ends, ordered across the strips
  set ends {}
  foreach chain $chains {
    lassign $chain in_name out_name
    set in_term [$stitch_block findBTerm $in_name]
    set out_term [$stitch_block findBTerm $out_name]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan_stitch: no port $in_name or $out_name"
    }
    lappend ends [list $in_term $out_term {*}[centre [$in_term getBBox]] {*}[centre [$out_term getBBox]]]
  }

  # Strips run from the scan inputs towards the outputs, or, where both
  # ends of a chain sit side by side on one edge, away from that edge
  lassign [lindex $ends 0] - - in_x in_y out_x out_y
  set upright [expr {abs($in_y - $out_y) >= abs($in_x - $out_x)}]
  set die [$stitch_block getDieArea]
  set one_edge [expr {hypot($in_x - $out_x, $in_y - $out_y) < 0.05 * min([$die dx], [$die dy])}]
  if {$one_edge} {
    set to_horizontal [expr {min($in_y - [$die yMin], [$die yMax] - $in_y)}]
    set to_vertical [expr {min($in_x - [$die xMin], [$die xMax] - $in_x)}]
    set strip_axis [expr {$to_horizontal <= $to_vertical ? 1 : 2}]
  } else {
    set strip_axis [expr {$upright ? 1 : 2}]
  }
  set ends [lsort -integer -index [expr {$strip_axis + 1}] $ends]
  set places {}
  foreach inst $flops {
    lassign [centre [$inst getBBox]] x y
    lappend places [list $inst $x $y]
  }
  set places [lsort -integer -index $strip_axis $places]

  # Equal shares, snaking through bands of four rows
  set count [llength $chains]
  set total [llength $places]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ends $chain] in_term out_term in_x in_y out_x out_y
    set share [lrange $places [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    if {$one_edge} {
      set order [edge_snake $share $strip_axis $in_x $in_y $row_band]
    } else {
      set along [expr {$upright ? 2 : 1}]
      set sideways [expr {$upright ? 1 : 2}]
      set start [expr {$upright ? $in_y : $in_x}]
      set banded {}
      foreach place $share {
        set band [expr {int(abs([lindex $place $along] - $start) / $row_band)}]
        set key [lindex $place $sideways]
        if {$band % 2} {
          set key [expr {-$key}]
        }
        lappend banded [list $band $key [lindex $place 0]]
      }
      set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] { lindex $entry 2 }]
    }

    # End no chain on the first stage of a synchronizer, which must feed its
    # second stage alone: swap it with the nearest flop before it that is not one
    set last [expr {[llength $order] - 1}]
    for {set k $last} {$k >= 0 && [regexp {(^|\.)stage1(\\?\$|\\?\[|$)} [[lindex $order $k] getName]]} {incr k -1} {}
    if {$k < 0} {
      error "scan_stitch: every flop of the chain to [$out_term getName] is a synchronizer's first stage"
    }
    if {$k != $last} {
      set swap [lindex $order $k]
      lset order $k [lindex $order $last]
      lset order $last $swap
      puts "scan_stitch: [[lindex $order $k] getName] moved off the end of the chain to [$out_term getName]"
    }

    # Scan input to the first flop, each flop to the next, the last to the output
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $stitch_block [$in_term getName]]
      $in_term connect $in_net
    }
    set previous $in_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      lappend stale_nets $old_net
    }
    $out_term connect $previous
    puts "scan_stitch: [$in_term getName] to [$out_term getName] through [llength $order] flops on $clock"
  }
}

# Tie cells that drove the scan outputs in the RTL now drive nothing
foreach net [lsort -unique $stale_nets] {
  if {[llength [$net getBTerms]]} {
    continue
  }
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    } elseif {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$readers == 0} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
