# rqn_tile settings

set top_module rqn_tile

# Synthesis
# RVT comes first, so taps and clock buffers are RVT
set threshold_flavours {RVT LVT}

# DFFHQx4 has no scan twin, the small xp cells crowd the pins, and scan flops
# come only from the swap after the floorplan
set dont_use_cells {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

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
