# Warbler-RQN top floorplan

set block [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Find the tiles and SRAMs
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_cell} {
    if {![regexp $tile_name_pattern [$inst getName] -> index]} {
      error "floorplan: tile [$inst getName] has no index in its name"
    }
    dict set tiles $index $inst
  } elseif {$master eq $sram_cell} {
    if {![regexp $sram_name_pattern [$inst getName] -> group half]} {
      error "floorplan: SRAM [$inst getName] names no vault group"
    }
    dict set srams $group $half $inst
  }
}
if {[dict size $tiles] != 8} { error "floorplan: found [dict size $tiles] tiles, expected 8" }
if {[dict size $srams] != 8} { error "floorplan: found SRAMs of [dict size $srams] vault groups, expected 8" }
foreach group [dict keys $srams] {
  if {[lsort [dict keys [dict get $srams $group]]] ne {high low}} {
    error "floorplan: vault group $group has SRAMs [dict keys [dict get $srams $group]]"
  }
  dict set srams $group [list [dict get $srams $group low] [dict get $srams $group high]]
}
puts "floorplan: 8 tiles, 16 SRAMs"

# Check that the flow made the die of the tile layout
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[lindex [dict get $srams 0] 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set layout [top_layout $tile_width $tile_height]
dict with layout {}
set die [$block getDieArea]
if {abs([um [$die xMax]] - $die_width) > 0.001 || abs([um [$die yMax]] - $die_height) > 0.001} {
  error "floorplan: die is [um [$die xMax]] x [um [$die yMax]] um, the tile needs $die_width x $die_height um"
}
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $channel [expr {$spine_right - $spine_left}] $die_width $die_height]

# Replace the rows by rows on the 0.27 um grid of the die: across the
# spine, and in the strips between the tile columns and the die edges
set row_height 0.27
set site_width 0.054
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] { odb::dbRow_destroy $row }
set column_bottom [lindex $tile_y 3]
set column_top [expr {[lindex $tile_y 0] + $tile_height}]
set row_areas [list \
  [list [expr {$spine_left + $tile_halo}] $core_bottom [expr {$spine_right - $tile_halo}] $core_top] \
  [list $core_left $core_bottom [expr {$left_x - $tile_halo}] $core_top] \
  [list [expr {$right_x + $tile_width + $tile_halo}] $core_bottom $core_right $core_top]]
foreach x [list $left_x $right_x] {
  lappend row_areas [list $x $core_bottom [expr {$x + $tile_width}] [expr {$column_bottom - $tile_halo}]]
  lappend row_areas [list $x [expr {$column_top + $tile_halo}] [expr {$x + $tile_width}] $core_top]
}
set count 0
foreach area $row_areas {
  lassign $area left bottom right top
  set left [snap_up $left 0.108]
  set site_count [expr {int(floor(($right - $left) / $site_width + 1e-9))}]
  set first_row [expr {int(ceil($bottom / $row_height - 1e-9))}]
  set last_row [expr {int(floor($top / $row_height + 1e-9)) - 1}]
  for {set k $first_row} {$k <= $last_row} {incr k} {
    odb::dbRow_create $block ROW_${count}_$k $site [ord::microns_to_dbu $left] \
      [ord::microns_to_dbu [expr {$k * $row_height}]] [expr {$k % 2 ? "MX" : "R0"}] HORIZONTAL \
      $site_count [$site getWidth]
  }
  puts [format "floorplan: rows %d to %d of %d sites from x = %.3f um" $first_row $last_row $site_count $left]
  incr count
}

# Keep cells off the tiles and out of the channels
create_blockage -region [list $left_x $column_bottom $spine_left $column_top]
create_blockage -region [list $spine_right $column_bottom [expr {$right_x + $tile_width}] $column_top]

# Place the tiles, north to south, right column mirrored to face the spine
for {set row 0} {$row < 4} {incr row} {
  set y [lindex $tile_y $row]
  place_inst -name [[dict get $tiles $row] getName] -location [list $left_x $y] -orientation R0 -status FIRM
  place_inst -name [[dict get $tiles [expr {$row + 4}]] getName] -location [list $right_x $y] -orientation MY -status FIRM
}

# Give the links their layers. Tile t sends on xo_<r> to mi_<r> of tile
# (t + r) mod 8, and the credit comes back on the same pair.
set link_layer_plan {}
set counts [dict create $tile_link_layers 0 $column_link_layers 0 $group_link_layers 0]
for {set source 0} {$source < 8} {incr source} {
  for {set offset 1} {$offset < 8} {incr offset} {
    set target [expr {($source + $offset) % 8}]
    set same_column [expr {$source / 4 == $target / 4}]
    set crosses_middle [expr {($source % 4 < 2) != ($target % 4 < 2)}]
    set layers [expr {$same_column && $crosses_middle ? $column_link_layers : $tile_link_layers}]
    set nets [get_nets -of_objects [get_pins "u_tile_$source/xo_${offset}_* u_tile_$target/mi_${offset}_*"]]
    lappend link_layer_plan $layers $nets
    dict incr counts $layers [llength [lsort -unique [lmap net $nets { get_full_name $net }]]]
  }
}
set nets [get_nets -of_objects [get_pins [lmap pattern $group_link_pins { string cat u_tile_*/ $pattern }]]]
lappend link_layer_plan $group_link_layers $nets
dict incr counts $group_link_layers [llength [lsort -unique [lmap net $nets { get_full_name $net }]]]
dict for {layers count} $counts {
  puts "floorplan: $count link nets on $layers"
}
hook link_layers

# Check that every tile pin lies on a track of the top
set tracks [dict create]
foreach name {M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  foreach coordinate [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
    dict set tracks $name $coordinate 1
  }
}
set off_track {}
dict for {index tile} $tiles {
  foreach iterm [$tile getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {![dict exists $tracks [$layer getName] $centre]} { lappend off_track "[$tile getName]/[$mterm getName]" }
  }
}
if {[llength $off_track]} {
  error "floorplan: [llength $off_track] tile pins off the tracks, such as [lrange $off_track 0 4]"
}
puts "floorplan: every tile pin lies on a track"

# Centre the bump lattice on the die
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
proc bump_net {column row} { expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"} }

# The bump of a rail nearest to a point, or nothing where two lie within
# 2 um of the same distance
proc nearest_bump {x y net} {
  upvar #0 bump_columns columns bump_rows rows bump_x0 x0 bump_y0 y0 bump_pitch pitch
  set column [expr {int(round(($x - $x0) / $pitch))}]
  set row [expr {int(round(($y - $y0) / $pitch))}]
  set found {}
  for {set i [expr {$column - 2}]} {$i <= $column + 2} {incr i} {
    for {set j [expr {$row - 2}]} {$j <= $row + 2} {incr j} {
      if {$i < 0 || $j < 0 || $i >= $columns || $j >= $rows || [bump_net $i $j] ne $net} continue
      lappend found [list [expr {hypot($x - $x0 - $i * $pitch, $y - $y0 - $j * $pitch)}] $i $j]
    }
  }
  set found [lsort -real -index 0 $found]
  if {[llength $found] > 1 && [lindex $found 0 0] > [lindex $found 1 0] - 2.0} { return {} }
  return [lrange [lindex $found 0] 1 2]
}

# Divide each end of the spine into four vault-group port sections, with
# the clock, AHB and test ports between the middle two on the south edge
set spine_middle [expr {($spine_left + $spine_right) / 2.0}]
set gap_width [expr {$spine_width - 4 * $port_section_width - 2 * $port_edge_clearance}]
set sections {}
foreach k {0 1 2 3} {
  set start [expr {$spine_left + $port_edge_clearance + $k * $port_section_width + ($k >= 2 ? $gap_width : 0)}]
  lappend sections [list $start [expr {$start + $port_section_width}]]
}

# Find the SRAM sites: centres on a 2.16 um grid in the spine, clear of the
# tile edges, each inside one bump cell of each rail, and no nearer the die
# edge than the outer bump rows, since beyond them the grid is fed from one
# side only
set candidates {}
set lowest_y $bump_y0
set highest_y [expr {$bump_y0 + ($bump_rows - 1) * $bump_pitch}]
set step 2.16
set first_x [snap_up [expr {$spine_left + $sram_edge_clearance}] $site_width]
set first_y [snap_up [expr {$core_bottom + $sram_halo}] $step]
for {set origin_x $first_x} {$origin_x + $sram_width <= $spine_right - $sram_edge_clearance} {set origin_x [expr {$origin_x + $step}]} {
  for {set origin_y $first_y} {$origin_y + $sram_height <= $core_top - $sram_halo} {set origin_y [expr {$origin_y + $step}]} {
    set x [expr {$origin_x + $sram_width / 2}]
    set y [expr {$origin_y + $sram_height / 2}]
    if {$origin_y < $lowest_y || $origin_y + $sram_height > $highest_y} continue
    set power [nearest_bump $x $y VDD]
    set ground [nearest_bump $x $y VSS]
    if {$power eq {} || $ground eq {}} continue
    lappend candidates [list $x $y $power $ground $origin_x $origin_y]
  }
}

# Place the SRAMs of each vault group near its port section, one group at
# a time so that every group gets a near site, with pins towards the
# middle of the spine
set used_cells {}
set placed_boxes {}
foreach half {0 1} {
  foreach group [lsort -integer [dict keys $srams]] {
    set sram [lindex [dict get $srams $group] $half]
    set north [expr {$group < 4}]
    lassign [lindex $sections [expr {$group % 4}]] section_left section_right
    set target_x [expr {($section_left + $section_right) / 2.0}]
    set target_y [expr {$north ? $die_height - $sram_edge_offset : $sram_edge_offset}]
    set best {}
    foreach candidate $candidates {
      lassign $candidate x y power ground origin_x origin_y
      if {$north != ($y > $die_height / 2)} continue
      if {"VDD $power" in $used_cells || "VSS $ground" in $used_cells} continue
      set clear 1
      foreach box $placed_boxes {
        lassign $box left bottom right top
        if {$x + $sram_width / 2 + $sram_spacing > $left && $x - $sram_width / 2 - $sram_spacing < $right &&
            $y + $sram_height / 2 + $sram_spacing > $bottom && $y - $sram_height / 2 - $sram_spacing < $top} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set distance [expr {hypot($x - $target_x, $y - $target_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $x $y $power $ground $origin_x $origin_y] }
    }
    if {$best eq {}} { error "floorplan: no free site for [$sram getName]" }
    lassign $best distance x y power ground origin_x origin_y
    lappend used_cells "VDD $power" "VSS $ground"
    set orient [expr {$x < $spine_middle ? "MY" : "R0"}]
    lappend placed_boxes [list $origin_x $origin_y [expr {$origin_x + $sram_width}] [expr {$origin_y + $sram_height}]]
    place_inst -name [$sram getName] -location [list $origin_x $origin_y] -orientation $orient -status FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s, VDD bump %s, VSS bump %s" [$sram getName] $origin_x $origin_y $orient $power $ground]
  }
}

# Check that no two SRAMs share a bump cell of either rail
foreach net {VDD VSS} {
  set seen [dict create]
  foreach group [dict keys $srams] {
    foreach sram [dict get $srams $group] {
      set box [$sram getBBox]
      set cell [nearest_bump [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $net]
      if {$cell eq {}} { error "floorplan: [$sram getName] lies on the border of two $net bump cells" }
      if {[dict exists $seen $cell]} {
        error "floorplan: [$sram getName] and [dict get $seen $cell] share $net bump cell $cell"
      }
      dict set seen $cell [$sram getName]
    }
  }
}
puts "floorplan: every SRAM has a bump cell of each rail to itself"

# Cut the rows around the SRAMs and add taps
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set tap_cell TAPCELL_ASAP7_75t_[cell_suffix]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Find the ports on the net of a tile pin
proc net_ports {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  return [$net getBTerms]
}
proc place_port {bterm layer x y} {
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Silence the note that a side-edge pin moved a few nanometres onto its
# track, which comes once for each of 1,600 pins
suppress_message PPL 70

# Place link ports on the outer edge at the height of their tile pins
set count 0
dict for {index tile} $tiles {
  set edge_x [expr {$index < 4 ? 0.0 : $die_width}]
  foreach iterm [$tile getITerms] {
    if {![string match lnk_* [[$iterm getMTerm] getName]]} continue
    foreach bterm [net_ports $iterm] {
      lassign [pin_centre $iterm] x y
      place_port $bterm $pin_layer_side $edge_x $y
      incr count
    }
  }
}
if {$count != 16 * 98} { error "floorplan: placed $count link port bits, expected [expr {16 * 98}]" }
puts "floorplan: $count link port bits"

# Place pass-through ports above and below their column, in line with the tile pins
set count 0
foreach {first last} {0 3 4 7} {
  foreach {index pattern edge_y} [list $first pt_in* $die_height $last pt_out* 0.0] {
    foreach iterm [[dict get $tiles $index] getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]]} continue
      foreach bterm [net_ports $iterm] {
        lassign [pin_centre $iterm] x y
        place_port $bterm $pin_layer_end $x $edge_y
        incr count
      }
    }
  }
}
if {$count != 4 * 257} { error "floorplan: placed $count pass-through port bits, expected [expr {4 * 257}]" }
puts "floorplan: $count pass-through port bits"

# Place the scan ports of each tile's chains at the die edge next to the
# tile's own scan pins. The chains are timed at the core clock, and from
# the south end of the spine the wires to the northern tiles miss by 200 ps.
set count 0
dict for {index tile} $tiles {
  set row [expr {$index % 4}]
  set box [$tile getBBox]
  set edge_x [expr {$index < 4 ? 0.0 : $die_width}]
  foreach iterm [$tile getITerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> direction bit]} continue
    lassign [pin_centre $iterm] x y
    set offset [expr {0.48 + $bit * 0.144}]
    foreach bterm [net_ports $iterm] {
      if {$direction eq "in" && $row == 0} {
        place_port $bterm $pin_layer_end $x $die_height
      } elseif {$direction eq "out" && $row == 3} {
        place_port $bterm $pin_layer_end $x 0.0
      } elseif {$direction eq "in"} {
        place_port $bterm $pin_layer_side $edge_x [expr {[um [$box yMax]] - $offset}]
      } else {
        place_port $bterm $pin_layer_side $edge_x [expr {[um [$box yMin]] + $offset}]
      }
      incr count
    }
  }
}
if {$count != 8 * 8} { error "floorplan: placed $count tile scan port bits, expected 64" }
puts "floorplan: $count tile scan port bits"

# Spread a list of ports evenly over an edge stretch, on every third track
proc spread_ports {names layer left right edge_y} {
  upvar #0 block block port_pitch_tracks step
  set pitch [expr {0.048 * $step}]
  set count [llength $names]
  set first [expr {($left + $right) / 2.0 - ($count - 1) * $pitch / 2.0}]
  if {$first < $left} { error "floorplan: $count ports do not fit between $left and $right um" }
  set k 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: no port $name" }
    place_port $bterm $layer [expr {$first + $k * $pitch}] $edge_y
    incr k
  }
}
proc port_bits {pattern} {
  upvar #0 block block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

# Place vault-group ports, 0 to 3 on the north edge and 4 to 7 on the south
for {set group 0} {$group < 8} {incr group} {
  lassign [lindex $sections [expr {$group % 4}]] left right
  set names [concat [port_bits vg_${group}_valid] [port_bits vg_${group}_flit*] [port_bits vg_${group}_ready]]
  if {[llength $names] != 98} { error "floorplan: vault group $group has [llength $names] port bits" }
  spread_ports $names $pin_layer_end $left $right [expr {$group < 4 ? $die_height : 0.0}]
}
puts "floorplan: [expr {8 * 98}] vault-group port bits"

# Place clocks, reset, AHB and test ports in the middle of the south edge,
# with clk at the centre line of the spine
set gap_left [lindex $sections 1 1]
set gap_right [lindex $sections 2 0]
set west {}
foreach name [concat [port_bits scan_*] [port_bits test_*]] {
  if {[[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} { lappend west $name }
}
set east [concat hclk rst_n [port_bits ahb_*]]
spread_ports $west $pin_layer_end $gap_left [expr {$spine_middle - 0.5}] 0.0
spread_ports clk $pin_layer_end [expr {$spine_middle - 0.5}] [expr {$spine_middle + 0.5}] 0.0
spread_ports $east $pin_layer_end [expr {$spine_middle + 0.5}] $gap_right 0.0

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] is not placed" }
}
puts "floorplan: all [llength [$block getBTerms]] ports placed"

# Build the power grid and write the bump feed points
source $flow_root/flow/warbler_rqn/power_grid.tcl
