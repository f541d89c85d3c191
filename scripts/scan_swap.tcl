# Scan flop swap

set swap_block [ord::get_db_block]
set swap_db [ord::get_db]

# Enable net, from its port
set enable_term [$swap_block findBTerm $scan_enable]
if {$enable_term eq "NULL"} {
  error "scan_swap: no port $scan_enable"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $swap_block $scan_enable]
  $enable_term connect $enable_net
}

# Replace each DFFHQNxN by SDFHxN of the same flavour. The scan flop has the
# same D, CLK and QN pins, so the instance keeps its name, nets and group.
set swapped 0
set others {}
foreach inst [$swap_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend others "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$swap_db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${size}_ASAP7_75t_$flavour in the libraries"
  }

  # Note the nets, then rebuild the instance under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $swap_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setDoNotTouch $dont_touch
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# Clock gates are the only other sequential cells that may stay
set unexpected {}
foreach entry $others {
  if {![regexp {ICGx} [lindex $entry 1]]} {
    lappend unexpected $entry
  }
}
if {[llength $unexpected]} {
  error "scan_swap: flops without a scan twin: [lrange $unexpected 0 9]"
}
puts "scan_swap: $swapped flops swapped to scan flops, [llength $others] clock gates kept"
