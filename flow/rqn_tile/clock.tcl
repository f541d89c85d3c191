# rqn_tile clock tree

# LVT buffers and a strong root at the spine-edge clock pin. At SS they
# reach the registers about 100 ps sooner than RVT ones, and every port path
# loses a tenth of the latency to the 5% derates.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
lappend cts_options -buf_list $clock_buffers
lappend cts_options -root_buf BUFx12f_ASAP7_75t_L

# Clusters of up to 32 registers within 30 um keep the tree at four levels
lappend cts_options -sink_clustering_size 32 -sink_clustering_max_diameter 30

# The top balances the eight tile clock pins, so the tile keeps its own skew
# at 30 ps
set clock_skew_target 30

# Clock-pin slew aimed at 60 ps at SS, which leaves TT well under its limit
# of 60 ps
set clock_slew_target 60

# Each FIFO entry has its own clock gate behind the tree. Copies of the gate
# near their registers keep the gated branches about as deep as the free
# ones, so the gates' enables are not reached 130 ps early.
set clone_clock_gates 1

