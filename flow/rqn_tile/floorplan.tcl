# rqn_tile floorplan

set tile [ord::get_db_block]
set dbu [$tile getDbUnitsPerMicron]
set die_width [expr {double([[$tile getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$tile getDieArea] yMax]) / $dbu}]

# Taps at the kit's spacing, endcaps at row ends
set tap_master TAPCELL_ASAP7_75t_[cell_suffix]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# Power grid
# Rails on M1 and M2 along every row, and pairs of M5 and M6 straps every
# 5.4 um (20 rows) at the widths of the kit's stock grid. The grid ends at M6,
# whose straps are the pins where the top joins it from its M7 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Peak-load straps
# At peak load the pt_in buffers in the north rows and the pass-through flops
# in the mid-height band, both under the bus and beside the middle switch,
# toggle every cycle. Most of their drop lies in the single-cut via stacks
# from M5 down to the M2 rails, and in the 4 um that the base M6 straps leave
# at the north edge. So eight M5 pairs halfway between the base ones over the
# bus double the via stacks there, and one more M6 pair runs along the north
# edge.
set core_height [expr {$die_height - 2 * $core_margin}]
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 8.4 -number_of_straps 8
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {$core_height - 0.513 - 0.672}] \
  -number_of_straps 1
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen

# Spans that the straps take across their own layer, read back from the grid
proc strap_spans {layer_name} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$wire getDX] > [$wire getDY]} {
          lappend spans [list [$wire yMin] [$wire yMax]]
        } else {
          lappend spans [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# True where a pin at this offset in um would lie within 0.06 um of a strap
proc on_strap {offset spans} {
  set position [expr {round($offset * $::dbu)}]
  set clearance [expr {round(0.06 * $::dbu)}]
  foreach span $spans {
    lassign $span low high
    if {$position > $low - $clearance && $position < $high + $clearance} {
      return 1
    }
  }
  return 0
}

# Port names in bus order, found by pattern
proc ports_like {pattern} {
  set names [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
  return [lsort -dictionary [lsearch -all -inline -regexp $names "^${pattern}\$"]]
}

# Link groups: valid, flit bits, credit
proc link_ports {prefix} {
  concat [ports_like "${prefix}_valid"] [ports_like "${prefix}_flit\\\[\[0-9\]+\\\]"] [ports_like "${prefix}_credit"]
}

# Spine edge (east)
# The 2,172 network and credit pins and clk share the M4 tracks (0.048 um)
# and the M6 tracks (0.064 um) clear of the M6 straps. That is about 1.8
# times what they need, so they are spread over the whole edge.
set m6_straps [strap_spans M6]
set slots {}
for {set y [expr {0.012 + 0.048 * 7}]} {$y < $die_height - 0.3} {set y [expr {$y + 0.048}]} {
  lappend slots [list $y M4]
}
for {set y [expr {0.016 + 0.064 * 5}]} {$y < $die_height - 0.3} {set y [expr {$y + 0.064}]} {
  if {![on_strap $y $m6_straps]} {
    lappend slots [list $y M6]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]

# Vault groups 0 to 3 sit in the north half of the spine and 4 to 7 in the
# south half, so their outputs and reorder credits take the ends of the edge
set spine_groups {}
foreach v {0 1 2 3} {
  lappend spine_groups [concat [link_ports mo_$v] [ports_like "rc_$v\\\[\[0-9\]\\\]"]]
}
foreach r {1 2 3 4 5 6 7} {
  lappend spine_groups [link_ports xo_$r] [link_ports mi_$r]
}
foreach v {4 5 6 7} {
  lappend spine_groups [concat [link_ports mo_$v] [ports_like "rc_$v\\\[\[0-9\]\\\]"]]
}
set spine_pins [concat {*}$spine_groups]
if {[llength $spine_pins] != 2172} {
  error "floorplan: [llength $spine_pins] spine pins found, 2172 expected"
}

# Spread the pins evenly over the slots, with clk on the slot nearest mid-height
set pin_count [expr {[llength $spine_pins] + 1}]
if {[llength $slots] < $pin_count} {
  error "floorplan: $pin_count spine pins need more than the [llength $slots] slots of a $die_height um edge"
}
set step [expr {double([llength $slots]) / $pin_count}]
set index 0
foreach pin [linsert $spine_pins [expr {$pin_count / 2}] clk] {
  lassign [lindex $slots [expr {int($index * $step)}]] y layer
  place_pin -pin_name $pin -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr index
}
puts "floorplan: [llength $spine_pins] spine pins and clk on [llength $slots] slots of M4 and M6"

# Outer edge (west)
# Link 0 takes the north half and link 1 the south half, on M4
set outer_pins [concat [link_ports lnk_0] [link_ports lnk_1]]
set step [expr {($die_height - 2.0) / [llength $outer_pins]}]
set y [expr {$die_height - 1.0 - $step / 2}]
foreach pin $outer_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $step}]
}

# North and south edges
# Configuration, reset and test enables come from the spine, so they take
# every second free M5 track at the east end of the north edge, and the scan
# pins every fourth at the west ends of both edges. Each pass-through bit
# takes the same M5 track on both edges, so stacked tiles line up, at a
# stride of up to three free tracks, centred between the two.
set m5_straps [strap_spans M5]
set pt_in [concat [ports_like pt_in_valid] [ports_like "pt_in_data\\\[\[0-9\]+\\\]"]]
set pt_out [concat [ports_like pt_out_valid] [ports_like "pt_out_data\\\[\[0-9\]+\\\]"]]
set control_pins [concat [ports_like "cfg_.*"] rst_sync_n scan_en test_mode]
set scan_inputs [ports_like "scan_in\\\[\[0-9\]\\\]"]
set scan_outputs [ports_like "scan_out\\\[\[0-9\]\\\]"]
set free_tracks {}
for {set x 0.012} {$x < $die_width - $core_margin - 0.2} {set x [expr {$x + 0.048}]} {
  if {$x > $core_margin + 0.2 && ![on_strap $x $m5_straps]} {
    lappend free_tracks $x
  }
}
set control_count [expr {2 * [llength $control_pins]}]
set control_tracks [lrange $free_tracks end-[expr {$control_count - 1}] end]
set scan_count [expr {4 * [llength $scan_inputs]}]
set bus_room [lrange $free_tracks [expr {$scan_count + 8}] end-[expr {$control_count + 8}]]
set stride [expr {min(3, [llength $bus_room] / [llength $pt_in])}]
if {$stride < 1} {
  error "floorplan: [llength $pt_in] pass-through bits need more than [llength $bus_room] tracks"
}

# Pass-through bus
set first [expr {([llength $bus_room] - $stride * ([llength $pt_in] - 1)) / 2}]
set index $first
foreach in_pin $pt_in out_pin $pt_out {
  set x [lindex $bus_room $index]
  place_pin -pin_name $in_pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index $stride
}
set bus_west [lindex $bus_room $first]
set bus_east [lindex $bus_room [expr {$index - $stride}]]
puts [format "floorplan: pass-through bus from x = %.3f to %.3f um, every %d free tracks" $bus_west $bus_east $stride]

# Configuration, reset and enables
set index 0
foreach pin $control_pins {
  place_pin -pin_name $pin -layer M5 -location [list [lindex $control_tracks [expr {2 * $index}]] $die_height] -force_to_die_boundary
  incr index
}

# Scan chains enter on the north edge and leave on the south edge
set index 0
foreach in_pin $scan_inputs out_pin $scan_outputs {
  set x [lindex $free_tracks [expr {4 * $index + 2}]]
  place_pin -pin_name $in_pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}

# Pass-through band
# Timing-driven placement alone put the pass-through flops at the south edge,
# so a region holds them in a band of 20 rows at mid-height under the bus,
# where both halves of each bus wire have the same length
set band_low [expr {round(($die_height / 2 - 2.7) / 0.27) * 0.27}]
set band_high [expr {$band_low + 5.4}]
set band_region [odb::dbRegion_create $tile pass_through_band]
$band_region setRegionType INCLUSIVE
odb::dbBox_create $band_region [expr {round($bus_west * $dbu)}] [expr {round($band_low * $dbu)}] \
  [expr {round($bus_east * $dbu)}] [expr {round($band_high * $dbu)}]
set band_group [odb::dbGroup_create $band_region pass_through_band]
set band_count 0
foreach inst [$tile getInsts] {
  if {[string match {u_passthru.*} [$inst getName]]} {
    $band_group addInst $inst
    incr band_count
  }
}
puts [format "floorplan: %d pass-through flops held between y = %.2f and %.2f um" $band_count $band_low $band_high]

# Spine-edge credit registers
# Every spine input is registered at the tile edge, but placement left the
# reorder-credit registers of the ingress at the outer edge, 60 um from their
# rc_ pins, which cost 27 ps of setup at SS. A strip along the spine edge
# holds the credit and valid registers of the spine ports. The output
# registers of the first stage and the middle switch stay free, because a
# strip of them overflowed global routing where the crossbar buses met it.
set strip_width 6.0
set edge_patterns {
  u_stage1.credit_arrived* u_mid_switch.credit_arrived* g_link*.u_ingress.credit_arrived*
  u_mid_switch.in_credit* u_mid_switch.g_input*.u_fifo.arrived*
}
set edge_region [odb::dbRegion_create $tile spine_edge_registers]
$edge_region setRegionType INCLUSIVE
odb::dbBox_create $edge_region [expr {round(($die_width - $core_margin - $strip_width) * $dbu)}] \
  [expr {round($core_margin * $dbu)}] [expr {round(($die_width - $core_margin) * $dbu)}] \
  [expr {round(($die_height - $core_margin) * $dbu)}]
set edge_group [odb::dbGroup_create $edge_region spine_edge_registers]
set edge_count 0
foreach inst [$tile getInsts] {
  set name [$inst getName]
  foreach pattern $edge_patterns {
    if {[string match $pattern $name]} {
      $edge_group addInst $inst
      incr edge_count
      break
    }
  }
}
puts [format "floorplan: %d spine-edge credit registers held within %.1f um of the spine edge" $edge_count $strip_width]
