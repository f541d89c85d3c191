# Small warbler_rqn settings

set top_module warbler_rqn

# SRAMs
set sram_halo 2.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
