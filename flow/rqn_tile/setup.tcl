# rqn_tile settings

set top_module rqn_tile

# Synthesis
# RVT comes first, so taps and clock buffers are RVT
set threshold_flavours {RVT LVT}

# DFFHQx4 has no scan twin, the small xp cells crowd the pins, and scan flops
# come only from the swap after the floorplan
set dont_use_cells {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Layout steps may size the scan flops that the swap put in. The output
# registers stayed SDFHx1 otherwise, and their clock to QN took 89 ps of the
# 189 ps port budget.
set layout_dont_use_cells {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDFL*}

set hard_blocks {}
set extra_lef {}
set extra_liberty {SS {} TT {} FF {}}

# Constraints by mode
set sdc_files {
  func  constraints/rqn_tile.func.sdc
  shift constraints/rqn_tile.shift.sdc
}

# Floorplan
set core_utilization 52
set aspect_ratio 2.0
set core_margin 0.54
# M1 holds only cell pins and rails
set signal_layers M2-M6
set clock_layers M4-M6

# Clock wires are estimated on the layers of the tree, at 20 and 19 ohm/um
set clock_wire_layers {M4 M5}

# Placement
set place_density 0.62

# Scan chains by clock, each from its input to its output
set scan_enable scan_en
set scan_chains {
  clk {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
    {scan_in[2] scan_out[2]}
    {scan_in[3] scan_out[3]}
  }
}

# Repair
# Hold slack kept in hand at SS and FF, for the 4 to 6 ps that flat timing
# reads worse than the tile alone. More takes setup slack from the input
# paths, whose setup and hold windows are only a few buffers wide.
set hold_margin 5
