# Clock tree options of laypnr

# Its tree builder spends skew on data paths unless -max_skew bounds it
lappend ::cts_tool_options -max_skew $::clock_skew_target
