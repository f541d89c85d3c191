# Repair on extracted wires with laypnr's own loop, which extracts, repairs,
# routes what changed and takes back rounds that end worse
set routed_extraction [list -ext_model_file $::platform_dir/rcx_patterns.rules]
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -extract_args $routed_extraction
