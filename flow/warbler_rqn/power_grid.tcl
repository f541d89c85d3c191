# Warbler-RQN top power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# No signal runs above M7, so M8 and M9 carry only the grid. Each layer
# alternates VDD and VSS straps over the whole die, VDD a half pair left of
# (M9) or below (M8) each bump centre, so that three straps of each rail
# lie under every pad of their own rail.
set pair_shift [expr {($strap_width_upper + $strap_gap_upper) / 2.0}]
set strap_pitch_upper [expr {4 * $pair_shift}]
set m9_offset [expr {fmod($bump_x0 - $pair_shift - $core_left + 100 * $strap_pitch_upper, $strap_pitch_upper)}]
set m8_offset [expr {fmod($bump_y0 - $pair_shift - $core_bottom + 100 * $strap_pitch_upper, $strap_pitch_upper)}]

# Spine grid
define_pdn_grid -name spine -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid spine -layer M8 -width $strap_width_upper -spacing $strap_gap_upper -pitch $strap_pitch_upper \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $strap_width_upper -spacing $strap_gap_upper -pitch $strap_pitch_upper \
  -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# The stock via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cuts are spread
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Tiles: their grids end in M6 straps, joined to the M7 straps across them
define_pdn_grid -name tile -macro -cells $tile_cell -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.08

# SRAMs: each draws about 8 mA from M4 stripes 0.096 um wide, so M5
# crosses them every 1.08 um, and M6 and M7 every 2.16 um take the current
# up to the M8 straps, five of each rail across the macro
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.5 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Count the grid's via cuts by layer
set cuts [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} { dict incr cuts "$net [$layer getName]" }
      }
    }
  }
}
dict for {key count} $cuts {
  puts "floorplan: $count cuts of $key"
}

# Write feed points for each bump: five along every strap of its own rail
# on M9 that lies wholly under the pad
set feed [open $build_dir/bumps.tsv w]
puts $feed "net\tlayer\tx\ty"
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [um [$wire xMin]] [um [$wire xMax]] [um [$wire yMin]] [um [$wire yMax]]]
    }
  }
}
set bump_count 0
set point_counts {}
for {set i 0} {$i < $bump_columns} {incr i} {
  for {set j 0} {$j < $bump_rows} {incr j} {
    set net [bump_net $i $j]
    set centre_x [expr {$bump_x0 + $i * $bump_pitch}]
    set centre_y [expr {$bump_y0 + $j * $bump_pitch}]
    set count 0
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      if {$left < $centre_x - $bump_pad / 2 || $right > $centre_x + $bump_pad / 2} continue
      if {$bottom > $centre_y - $bump_pad / 2 || $top < $centre_y + $bump_pad / 2} continue
      foreach step {-2 -1 0 1 2} {
        puts $feed [format "%s\tM9\t%.3f\t%.3f" $net [expr {($left + $right) / 2}] [expr {$centre_y + $step * $bump_pad / 5.0}]]
      }
      incr count
    }
    if {$count == 0} { error "floorplan: no $net strap on M9 lies under the bump at ($centre_x, $centre_y)" }
    lappend point_counts $count
    incr bump_count
  }
}
close $feed
puts [format "floorplan: %d bumps at %g um, %d to %d straps under each, written to bumps.tsv" \
  $bump_count $bump_pitch [tcl::mathfunc::min {*}$point_counts] [tcl::mathfunc::max {*}$point_counts]]
