# Placement and congestion pictures of the top

source $::env(FLOW_ROOT)/flow/lib/common.tcl

foreach path [lef_files] {
  read_lef $path
}
read_def $::env(DEF)

# Macros, pins and heat maps, without the power grid, the routes and the
# taps that cover the die
set options {}
set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
  Tracks/Pref Tracks/Non\ Pref Instances/Physical/Welltap Instances/Physical/Endcap}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# Save an image, and stop if none was written
proc save_picture {path width options} {
  file delete -force $path
  save_image -width $width {*}$options $path
  if {![file exists $path]} {
    error "pictures: no image written to $path"
  }
  puts "pictures: wrote $path, [file size $path] bytes"
}

# Cell density of the placement
save_picture $::env(PLACED_IMAGE) 320 [linsert $options end -display_option [list {Heat Maps/Placement Density} true]]

# Route the placed design on the flow's layers for the congestion map. The
# router that draws the map is not the flow's own, so its figures are not
# reported.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
save_picture $::env(CONGESTION_IMAGE) 256 [linsert $options end -display_option [list {Heat Maps/Routing Congestion} true]]
