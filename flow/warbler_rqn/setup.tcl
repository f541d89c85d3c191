# warbler_rqn settings

set top_module warbler_rqn

# Synthesis
# RVT comes first, so flops, taps and clock buffers are RVT
set threshold_flavours {RVT LVT}

# DFFHQx4 has no scan twin, and the small xp cells crowd the pins
set dont_use_cells {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC*}

# The kit's hold buffers are xp cells too. Layout takes them for hold, where
# one gives 34 to 40 ps at FF against about 15 ps for the smallest buffer.
set layout_allowed_cells {HB3xp67_ASAP7* HB4xp67_ASAP7*}

# The tile is hardened, and the SRAM has one typical view for every corner
set tile_cell rqn_tile
set sram_cell fakeregfile_64x64
set hard_blocks [list $tile_cell]
set extra_lef [list $platform_dir/lef/$sram_cell.lef]
set sram_liberty $platform_dir/lib/NLDM/$sram_cell.lib
set extra_liberty [list SS [list $sram_liberty] TT [list $sram_liberty] FF [list $sram_liberty]]

# Constraints by mode
set sdc_files {
  func  constraints/warbler_rqn.func.sdc
  shift constraints/warbler_rqn.shift.sdc
}

# Instance names: the tile index, and the vault group and half of each SRAM
set tile_name_pattern {^u_tile_([0-7])$}
set sram_name_pattern {u_vault_group_([0-7])\.u_sram_(low|high)\.}
set sram_clock_pin_names {rclk wclk}

# Floorplan
# Tiles stand in two columns of four around the spine, with a strip of rows
# between each column and the die edges for the port buffers. Tile origins
# keep to the 0.192 um grid of the M4 and M6 tracks, and the right column,
# mirrored, to the same grid plus 0.024 um, so that every tile pin lies on
# a track of the top. Channels are at most 12 um.
set spine_width 165.048
set tile_channel 12.0
set core_margin 5.4
set port_strip 4.32
set tile_halo 1.08

proc top_layout {tile_width tile_height} {
  global spine_width tile_channel core_margin port_strip
  set track_step 0.192
  set left_x [expr {ceil(($core_margin + $port_strip) / 0.048 - 1e-9) * 0.048}]
  set right_x [expr {$left_x + $tile_width + $spine_width}]
  set pitch_y [expr {floor(($tile_height + $tile_channel) / $track_step + 1e-9) * $track_step}]
  set bottom_y [expr {ceil(($core_margin + $port_strip) / $track_step - 1e-9) * $track_step}]
  set tile_y {}
  for {set row 0} {$row < 4} {incr row} {
    lappend tile_y [expr {$bottom_y + (3 - $row) * $pitch_y}]
  }
  set core_width [expr {ceil(($right_x + $tile_width + $port_strip - $core_margin) / 0.054 - 1e-9) * 0.054}]
  set core_height [expr {ceil(([lindex $tile_y 0] + $tile_height + $port_strip - $core_margin) / 0.27 - 1e-9) * 0.27}]
  dict create left_x $left_x right_x $right_x tile_y $tile_y channel [expr {$pitch_y - $tile_height}] \
    spine_left [expr {$left_x + $tile_width}] spine_right $right_x \
    die_width [expr {$core_width + 2 * $core_margin}] die_height [expr {$core_height + 2 * $core_margin}]
}

# Size the die from the tile abstract, once it exists
set tile_lef [file dirname $build_dir]/$tile_cell/views/$tile_cell.lef
if {[file exists $tile_lef]} {
  set lef_file [open $tile_lef]
  set lef_text [read $lef_file]
  close $lef_file
  if {![regexp "MACRO $tile_cell\\M.*?\\n\\s*SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)\\s*;" $lef_text -> tile_width tile_height]} {
    error "setup: no SIZE of $tile_cell in $tile_lef"
  }
  set layout [top_layout $tile_width $tile_height]
  set die_size [list [dict get $layout die_width] [dict get $layout die_height]]
}

# SRAMs: each in a bump cell of its own, at least this far from the tiles
# and from each other, near the group's ports
set sram_halo 2.0
set sram_edge_clearance 14.0
set sram_spacing 6.0
set sram_edge_offset 20.0

# Pins: vault-group sections across each end of the spine, with the clock,
# AHB and test ports between the middle two on the south edge
set port_section_width 28.0
set port_edge_clearance 10.0
set port_pitch_tracks 3
set pin_layer_side M4
set pin_layer_end M5

# Power grid
set bump_pitch 40.0
set bump_pad 16.0
# Straps on M8 and M9 of 1.48 um with gaps of 1.02 um, over the 1.0 um
# that the rules ask between wide wires, give each rail a strap every 5 um
# and 30% of each layer
set strap_width_upper 1.48
set strap_gap_upper 1.02
set tap_distance 25.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Long wires
# The floorplan gives the links these ranges for global placement alone.
# Placement replaces them with the layer plan below.
set tile_link_layers M5-M7
set column_link_layers M7
set group_link_layers M3-M7
set group_link_pins {mo_* rc_* cfg_* rst_sync_n}

# Link repeaters
# Links left to the router run mostly on M3 and are repeated every 100 um,
# since at 180 um 642 tile input pins ended over the 320 ps slew limit.
# Links whose ends lie in one column run along the tiles' pin edges and
# detour on any layer, so they are repeated every 70 um with the small
# cell. A tile output gets a repeater at its pin unless its loads are
# within a few microns, and nets that fan out to several tiles start at a
# strong buffer.
set repeated_link_pins {xo_* mi_* mo_* rc_* cfg_* rst_sync_n}
set link_repeater_cell BUFx4f_ASAP7_75t_L
set link_root_cell BUFx12f_ASAP7_75t_L
set link_repeater_spacing 100.0
set column_repeater_spacing 70.0
set column_link_width 20.0
set link_lead_reach 20.0

# Layer plan of the links. Links that reach at least upper_link_reach go
# on M4 to M7, longest first, while their wires across each cut of the
# spine stay within upper_track_share of the free M5 and M7 tracks there.
# Global routing keeps them to the range, and the detailed router follows
# its guides. Their repeaters are spaced for BUFx12f on M5 to M7.
set upper_link_layers M4-M7
set upper_vertical_layers {M5 M7}
set upper_track_share 0.6
set upper_link_reach 60.0
set upper_repeater_spacing 150.0
set upper_repeater_cell BUFx12f_ASAP7_75t_L
set link_cut_step 20.0

# Placement
set place_density 0.35

# Repair
# Slack kept in hand at SS for setup and at SS and FF for hold, for the
# difference between estimates and extracted wires. Without the setup
# margin one link port missed by 0.2 ps at sign-off.
set setup_margin 5
set hold_margin 8

# On routed wires the hold margin grows to 12 ps. The flow's extraction
# and sign-off's differ: on the whole run of 8c27401 the flow read +8.1 ps
# of hold at FF and sign-off +4.0 ps, on the port path from lnk_1_valid
# into u_tile_0. Timed by the flow's timer, the clock reached u_tile_0's
# pin at 207.0 ps at FF on the flow's extraction and at 215.8 ps on
# sign-off's, with the same total resistance and capacitance on the
# trunk's nets. The routed repair aims 12 ps at every corner.
set routed_hold_margin 12

# Setup likewise: release 1.0 met setup at SS by +11.5 ps at sign-off.
# With a margin of 5 ps the flow's worst routed path stays near +5.5 ps,
# and the two extractions differ by several ps on a path, so the routed
# repair aims 12 ps.
set routed_setup_margin 12

# Release 1.0 met hold at SS by +28.0 ps, and this release gives none of it
# away. The repair aims one margin at all corners, and FF sets it, so the
# few ends under this floor at SS, link inputs of the tiles, get one
# buffer each in the routed ECO. The floor is 1.0's figure with 3 ps for
# the difference between the two extractions.
set hold_floor_ss 31
set hold_floor_cell BUFx2_ASAP7_75t_R

# Extraction. The kit's technology LEF gives the cut layers no resistance,
# so extraction would take every via as a short, while the kit's RC
# settings give each cut a resistance (in kilohms): a via stack from M1 to
# M7 is about 83 ohms. Each stage that extracts gives the cut layers the
# kit's values first.
proc set_cut_resistance {} {
  set file [open $::platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL" || $layer eq ""} {
        error "flow: the kit's RC settings name cut layer $via, which the technology lacks"
      }
      $layer setResistance [expr {$kohms * 1000.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "flow: no via resistance in $::platform_dir/setRC.tcl"
  }
  puts "flow: $count cut layers take the kit's via resistance"
}

# Sign-off times the wires without crosstalk and holds slew to the
# libraries' limits, so repair buffers no wire against switching neighbours
set crosstalk_repair 0

# GDS merge. The kit's SRAM view has no layout.
set gds_allow_empty [list $sram_cell]

# Scan, by clock: chains 32 to 41 of the core clock and 42 of the AHB clock.
# Ten core chains keep each one at or below the 1,640 flops of a tile chain.
set scan_enable scan_en
set scan_chains [dict create clk {} hclk [list [list {scan_in[42]} {scan_out[42]}]]]
for {set chain 32} {$chain <= 41} {incr chain} {
  dict lappend scan_chains clk [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
