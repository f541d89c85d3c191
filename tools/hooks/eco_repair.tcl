# Setup ECO with laypnr's routed repair loop

# The tile has about 40% of its area free, where the default price of area
# stops the repair short of a 10 ps miss, and 20% of area for 1% of the
# period still left 5 ps on three FIFO head flops
set_opt_config -area_per_period 40 -effort high

# Let a narrow miss also move the clocks of late registers
set eco_extraction [list -ext_model_file $::platform_dir/rcx_patterns.rules]
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -extract_args $eco_extraction -all_gains
