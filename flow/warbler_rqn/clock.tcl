# warbler_rqn clock tree

# Estimate tree wires as M5, where the trunk up the spine is routed
set_wire_rc -clock -layer M5

# The clock must enter at the south edge, on the centre line of the spine.
# The root then stands near the middle of the spine, where the sinks
# balance, so the trunk runs north from the pin and splits there.
set block [ord::get_db_block]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
if {[$clock_box yMin] != [[$block getDieArea] yMin]} {
  error "clock: clk does not enter at the south edge"
}

# Buffers of the first flavour, a strong root for the 500 um trunk
set suffix [cell_suffix]
lappend cts_options -buf_list [list BUFx4_ASAP7_75t_$suffix BUFx8_ASAP7_75t_$suffix BUFx12f_ASAP7_75t_$suffix]
lappend cts_options -root_buf BUFx16f_ASAP7_75t_$suffix
lappend cts_options -sink_clustering_size 24 -sink_clustering_max_diameter 20

# Tile clock pins are leaves whose insertion delay comes from the tile's
# timing view. The top keeps 40 ps of skew, which with the tile's 30 ps
# stays inside the 100 ps of the hierarchy.
set clock_skew_target 40

# Hold slack kept in hand at the slow corner, for the fast corner
set hold_margin 8
