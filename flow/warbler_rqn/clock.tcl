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

# Leaf clusters of up to 40 registers within 60 um. With clusters of up to
# 24 or 36 registers within 20 um, the tree builder sometimes made the deep
# kind of tree, with about 920 leaves where the shallow kind has about 420,
# and on the same placement that took 667 more clock buffers and 3,729 more
# hold buffers.
lappend cts_options -sink_clustering_size 40 -sink_clustering_max_diameter 60

# Each merge entry and output register bank has its own clock gate, and
# without copies of the gates near their registers the gated branches
# reach their registers up to 150 ps after the free ones
set clone_clock_gates 1

# SRAM and tile clock pins
# Each SRAM gets a buffer at its two clock pins (50 fF together), and each
# tile one in front of its clock pin. The buffer's input goes to the free
# net within reach, and the buffer takes the cell from its list, that best
# centre the SRAM on the top's registers, or the tile's registers on them.
# At SS the tile buffers add 22 to 37 ps and the SRAM ones 57 to 69 ps, a
# finer step than the levels of the tree.
set sram_clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tile_clock_buffers {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_hang_reach 40

# Each SRAM buffer draws about 46 uA, and beside the macro it sat on a row
# stub whose rails reach the grid on one side only, the hottest place of
# the logic for IR drop. It stands one M5 strap pitch out from the pins.
set sram_clock_buffer_inset 5.4

# Clock nets that ran along a tile edge, where the tile pins take the
# tracks, routed up to 30 ps later than estimated. The tile buffers stand
# this far inside the spine, level with their pins, and a tree buffer that
# feeds one alone is moved beside it, so the wires cross the spine instead.
set tile_clock_buffer_inset 20

# Clock-pin slew aimed at 60 ps at SS, which leaves TT well under its limit
set clock_slew_target 60

# Tile clock pins are leaves whose insertion delay comes from the tile's
# timing view. The tree builder balances a tile on its latest register, so
# without the buffers above the tile registers centred about 20 ps before
# the top's at SS. The top keeps 40 ps of skew, which with the tile's 30 ps
# stays inside the 100 ps of the hierarchy.
set clock_skew_target 40
