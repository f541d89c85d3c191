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
