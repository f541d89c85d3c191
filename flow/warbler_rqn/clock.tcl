# warbler_rqn clock tree

# The clock must enter at the south edge, on the centre line of the spine.
# The root then stands near the middle of the spine, where the sinks
# balance, so the trunk runs north from the pin and splits there.
set design_block [ord::get_db_block]
set clock_box [[lindex [[$design_block findBTerm clk] getBPins] 0] getBBox]
if {[$clock_box yMin] != [[$design_block getDieArea] yMin]} {
  error "clock: clk does not enter at the south edge"
}

# LVT buffers and a strong root for the 270 um run up the spine. At SS they
# reach the registers about 100 ps sooner than RVT ones.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
lappend cts_options -buf_list $clock_buffers
lappend cts_options -root_buf BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx4_ASAP7_75t_L
lappend cts_options -sink_clustering_size 24 -sink_clustering_max_diameter 20

# Each merge entry and output register bank has its own clock gate, and
# without copies of the gates near their registers the gated branches
# reach their registers up to 150 ps after the free ones
set clone_clock_gates 1

# Clock-pin slew aimed at 60 ps at SS, which leaves TT well under its limit
set clock_slew_target 60

# Tile clock pins are leaves whose insertion delay comes from the tile's
# timing view. The top keeps 40 ps of skew, which with the tile's 30 ps
# stays inside the 100 ps of the hierarchy.
set clock_skew_target 40
