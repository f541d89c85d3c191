# Layer ranges of the link groups

# Give each group of link nets its range, or free it with an empty range
foreach {layers nets} $::link_layer_plan {
  if {$layers eq ""} {
    set_net_routing -reset $nets
  } else {
    set_net_routing -layers $layers $nets
  }
}
