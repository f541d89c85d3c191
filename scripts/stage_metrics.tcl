# Timing and power of a saved stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

# Time at SS and FF as the flow does, or take power at TT alone
set stage $::env(METRICS_STAGE)
set corners $::env(METRICS_CORNERS)
if {$corners ni {{SS FF} TT}} {
  error "metrics: METRICS_CORNERS must be {SS FF} or TT, not $corners"
}
load_stage $stage $corners func

# Take routed parasitics from METRICS_SPEF if set (it must exist), else
# from the stage's SPEF, else estimate from the global routes
set spef $build_dir/$stage.spef
if {[info exists ::env(METRICS_SPEF)] && $::env(METRICS_SPEF) ne ""} {
  set spef $::env(METRICS_SPEF)
  if {![file exists $spef]} {
    error "metrics: METRICS_SPEF $spef does not exist"
  }
}
if {[file exists $spef]} {
  read_spef $spef
  read_constraints func
  set_propagated_clock [all_clocks]
  set source "extracted ([file tail $spef])"
} else {
  estimate_parasitics -global_routing
  set source "global routes"
}
puts "metrics: $stage, parasitics from $source"

# Setup at SS, hold at SS and FF
if {$corners eq {SS FF}} {
  proc worst {corner side} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $paths]} {
      error "metrics: no $side path at $corner"
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {
      list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }]] 0]
    puts [format "metrics:   %s at %s %.1f ps, %s to %s" $side $corner {*}$worst]
    return [lindex $worst 0]
  }
  set tns 0.0
  foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  puts [format "metrics: setup SS WNS %.1f ps TNS %.1f ps" [worst SS max] $tns]
  puts [format "metrics: hold SS %.1f ps FF %.1f ps" [worst SS min] [worst FF min]]
}

# Power at TT with the timer's default activity, the tiles and SRAMs apart
if {$corners eq {TT}} {
  sta::with_output_to_variable text { report_power -digits 3 }
  set total {}
  set macro {}
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set total $value }
    if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set macro $value }
  }
  if {$total eq {} || $macro eq {}} {
    error "metrics: no Total or Macro line in the power report"
  }
  puts [format "metrics: power TT default activity, total %.2f mW, tiles and SRAMs %.2f mW, own %.2f mW" \
    [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {($total - $macro) * 1e3}]]
}
