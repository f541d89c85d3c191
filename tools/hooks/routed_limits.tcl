# Repair slew and capacitance limits that the routed repair left broken.
# A link net that the router takes far round can end over its slew limit
# when the loop stops on setup; its rounds then repair the limits alone,
# aiming 15% under them for the difference to sign-off's extraction.
set slew_left [sta::max_slew_violation_count]
set load_left [sta::max_capacitance_violation_count]
puts "flow: $slew_left slew and $load_left capacitance limits broken after routed repair"
if {$slew_left + $load_left > 0} {
  repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $::hold_margin -extract_args $routed_extraction \
    -design_args {-slew_margin 15 -cap_margin 15}
  puts "flow: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance limits broken after the repair of limits"
}
