# Clock tree options of laypnr

# Its tree builder spends skew on data paths unless -max_skew bounds it
lappend ::cts_tool_options -max_skew $::clock_skew_target

# Slew aimed at the register clock pins
if {[info exists ::clock_slew_target]} {
  lappend ::cts_tool_options -max_slew $::clock_slew_target
}

# Copies of clock gates, which it makes only when asked
if {[info exists ::clone_clock_gates] && $::clone_clock_gates} {
  lappend ::cts_tool_options -clone_clock_gates
}
