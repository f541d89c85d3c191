# Small rqn_tile settings

set top_module rqn_tile

# Floorplan
set core_utilization 52
set aspect_ratio 2.0
set core_margin 0.27
set signal_layers M2-M6
set clock_layers M4-M6
