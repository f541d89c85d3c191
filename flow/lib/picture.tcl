# Picture of a layout from its DEF

source $::env(FLOW_ROOT)/flow/lib/common.tcl

foreach path [lef_files] {
  read_lef $path
}
read_def $::env(DEF)
foreach path [liberty_files SS] {
  read_liberty $path
}

# Registers and pins, without the power grid, the logic cells and the taps.
# The libraries tell registers from logic. A routed block shows its cells
# under the M5 and M6 wiring, which holds the grid and the pass-through bus.
set options {}
if {[info exists ::env(PICTURE)] && $::env(PICTURE) eq "routed"} {
  set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Tracks/Pref Tracks/Non\ Pref Instances/Physical/Fill\ cell
    Instances/Physical/Welltap Instances/Physical/Endcap}
} else {
  set hidden {Layers/M1 Layers/M2 Layers/M5 Layers/M6 Tracks/Pref Tracks/Non\ Pref
    Instances/StdCells/Combinational Instances/Physical/Welltap Instances/Physical/Endcap}
}
# A level may hide more layers, such as a top's M8 and M9 grid, which
# would cover everything under it
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach layer $::env(PICTURE_HIDE) {
    lappend hidden Layers/$layer
  }
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 480 {*}$options $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
