# rqn_tile clock tree

# Estimate tree wires as M5, which has 19 ohm/um against the 51 ohm/um that
# the kit's scripts assume for clock wires
set_wire_rc -clock -layer M5

# Buffers of the first flavour, a strong root at the spine-edge clock pin
set suffix [cell_suffix]
lappend cts_options -buf_list [list BUFx4_ASAP7_75t_$suffix BUFx8_ASAP7_75t_$suffix BUFx12f_ASAP7_75t_$suffix]
lappend cts_options -root_buf BUFx12f_ASAP7_75t_$suffix
lappend cts_options -sink_clustering_size 24 -sink_clustering_max_diameter 20

# The top balances the eight tile clock pins, so the tile keeps its own skew
# at 30 ps
set clock_skew_target 30

# Hold slack kept in hand at the slow corner, for the fast corner and the
# 4 to 6 ps that flat timing reads worse than the tile alone
set hold_margin 8
