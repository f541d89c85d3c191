# Held link nets

# Hold repair may pad a held link at its loads. Release the held nets for
# it alone and hold them again after, so that later repair still leaves
# the repeaters as placed.
proc repair_hold_on_links {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held [$net getName]
      $net setDoNotTouch 0
    }
  }
  puts "links: [llength $held] held nets released for hold repair"
  repair_timing -hold {*}$args

  # Hold the nets again by name, since repair may have removed some
  set block [ord::get_db_block]
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Release every held net and repeater for good. Once the links are
# routed, repair only times and sizes them, and the slew at the far tile
# pins needs it.
proc release_links {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr count
    }
  }
  set repeaters 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [regexp {^link_(repeater|root)} [$inst getName]]} {
      $inst setDoNotTouch 0
      incr repeaters
    }
  }
  puts "links: $count held nets and $repeaters repeaters released"
}
