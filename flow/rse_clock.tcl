# After the tree: macro clocks, port budgets, timing and hold repair
source $::env(RSE_FLOW)/lib.tcl

set block [ord::get_db_block]

# Clock port at the root of a net, and whether a clock gate lies between
proc clock_source {net} {
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

# Nets of the ungated tree of a clock, each with its driver and the place
# of the driver
proc ungated_tree_nets {clock} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [clock_source $net] root gated
    if {$root ne $clock || $gated} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend found [list $net [$driver getInst] $x $y]
  }
  return $found
}

# Mean late arrival at the scan flops of a clock, in ps
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lindex [clock_source [[$inst findITerm CLK] getNet]] 0] ne $clock} {
      continue
    }
    set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Macro clock pins on the register tree
# The register files hold a write for 50 ps (55 ps with the derate), while a
# flop's clock to output is about 35 ps at FF. Each macro therefore gets a
# clock buffer of its own beside its clock pins, fed from the ungated tree
# net within reach that brings its clock pins closest to 70 ps ahead of the
# mean register arrival at SS. Each macro clock pin loads 25 fF, so the
# buffer is strong and keeps that load off the tree.
# The first choice assumes 30 ps for the buffer and its input wire. Placed,
# buffer and wire took about 55 to 65 ps, so the pins came only about 16 ps
# ahead at FF and the register files' inputs needed hold buffers. The
# buffers are therefore hooked again on the measured delay from the tree
# net's driver, in three more rounds.
set macro_lead 70.0
set buffer_delay 30.0
set reach [flow_to_dbu 60.0]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated tree nets of a clock with the place and late arrival of each
# driver, without the macro buffers' own nets
proc macro_candidates {clock} {
  set nets {}
  foreach candidate [ungated_tree_nets $clock] {
    lassign $candidate net driver x y
    if {[string match clkbuf_macro_* [$driver getName]]} {
      continue
    }
    set arrival [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]
    lappend nets [list $net $x $y $arrival]
  }
  if {[llength $nets] == 0} {
    flow_fail "no ungated tree net of $clock"
  }
  return $nets
}

# The candidate within reach whose arrival is nearest the target, or the
# nearest candidate when none is within reach
proc macro_choice {candidates pin_x pin_y target reach} {
  set best ""
  set best_error 1e18
  set nearest ""
  set nearest_distance 1e18
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $candidate
      set nearest_distance $distance
    }
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return [expr {$best eq "" ? $nearest : $best}]
}

# Latest arrival at a macro's clock pins
proc macro_pin_arrival {pins} {
  set arrival 0.0
  foreach pin $pins {
    set iterm [lindex $pin 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [expr {max($arrival, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $arrival
}

set macro_pins {}
foreach pin $::clock_macro_pins {
  lassign $pin iterm net_name
  dict lappend macro_pins [[$iterm getInst] getName] $pin
}
set candidates {}
set means {}
set macro_buffers {}
dict for {macro pins} $macro_pins {
  set net_names [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  if {[llength $net_names] != 1} {
    flow_fail "clock pins of $macro were on several nets: $net_names"
  }
  set clock [lindex [clock_source [$block findNet [lindex $net_names 0]]] 0]
  if {$clock eq ""} {
    flow_fail "clock net [lindex $net_names 0] of $macro has no clock port"
  }
  if {![dict exists $candidates $clock]} {
    dict set candidates $clock [macro_candidates $clock]
    dict set means $clock [register_arrival $clock]
    puts [format "clock: %s mean register arrival %.1f ps at SS, %d tree nets" $clock [dict get $means $clock] \
      [llength [dict get $candidates $clock]]]
  }

  # Pins' centre
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    set box [[lindex $pin 0] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }

  set target [expr {[dict get $means $clock] - $macro_lead - $buffer_delay}]
  lassign [macro_choice [dict get $candidates $clock] $pin_x $pin_y $target $reach] net x y arrival

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_[incr ::clock_macro_count]"]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block "clknet_macro_$::clock_macro_count"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net
  foreach pin $pins {
    [lindex $pin 0] connect $macro_net
  }
  lappend macro_buffers [list $macro $buffer $clock $pins $pin_x $pin_y]
  puts [format "clock: %s on %s through %s, %.1f ps at SS, %.1f um away" $macro [$net getName] \
    [$buffer getName] $arrival [flow_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set moves 0
  foreach clock [dict keys $candidates] {
    dict set candidates $clock [macro_candidates $clock]
    dict set means $clock [register_arrival $clock]
  }
  foreach entry $macro_buffers {
    lassign $entry macro buffer clock pins pin_x pin_y
    set input [[$buffer findITerm A] getNet]
    set input_arrival ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set input_arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      }
    }
    if {$input_arrival eq ""} {
      flow_fail "clock net [$input getName] of [$buffer getName] has no driver"
    }
    set delay [expr {[macro_pin_arrival $pins] - $input_arrival}]
    set target [expr {[dict get $means $clock] - $macro_lead - $delay}]
    lassign [macro_choice [dict get $candidates $clock] $pin_x $pin_y $target $reach] net x y arrival
    # A new net's own wire changes the delay, so a move has to promise at
    # least 5 ps, or the buffers swing between two nets from round to round.
    if {$net eq $input || abs($arrival - $target) > abs($input_arrival - $target) - 5.0} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    incr moves
    puts [format "clock: round %d, %s from %s to %s, %.1f ps at SS for %.1f ps of wire and buffer, %.1f um away" \
      $round $macro [$input getName] [$net getName] $arrival $delay [flow_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
  }
  puts "clock: round $round, $moves macro buffers hooked again"
}
estimate_parasitics -placement
foreach clock [dict keys $candidates] {
  dict set means $clock [register_arrival $clock]
}
foreach entry $macro_buffers {
  lassign $entry macro buffer clock pins
  puts [format "clock: %s clock pins %.1f ps ahead of the mean register arrival at SS" $macro \
    [expr {[dict get $means $clock] - [macro_pin_arrival $pins]}]]
}

# Leaf buffers beside their flops
# Behind a clock gate the tree builder can leave a leaf buffer at its
# branch point, up to 80 um from the flops it drives, whose clock pins then
# see 70 ps of slew at TT against 60 allowed. Such a buffer is moved to the
# centre of its flops, so that the long wire carries one buffer input. A
# last level 30 um from its eight flops, left in place at a limit of 40 um,
# gave 116 ps at TT once routed, so the limit is 12 um.
set leaf_reach [flow_to_dbu 12.0]

# The tree builder's dummy loads (clkload*) have no output net and stay
# beside their buffer
proc clock_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set leaf_moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend sinks $iterm
    } elseif {[clock_dummy_load $inst]} {
      lappend dummies $inst
    } else {
      set sinks {}
      break
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $sinks]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $sinks]))}]
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]
  if {$distance <= $leaf_reach} {
    continue
  }
  $driver setLocation $centre_x $centre_y
  foreach dummy $dummies {
    $dummy setLocation $centre_x $centre_y
  }
  incr leaf_moves
  puts [format "clock: %s moved %.1f um to the centre of its %d flops, with %d dummy loads" [$driver getName] \
    [flow_um $distance] [llength $sinks] [llength $dummies]]
}
puts "clock: $leaf_moves leaf buffers moved"
global_connect

# Leaf buffers sized to their load
# The tree builder sizes every buffer for the trunk. A leaf drives about
# nine flops beside it, which a BUFx5 does within the slew limit for
# under half the internal power of a BUFx12 and half its input load.
set leaf_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_L]
set leaf_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$driver eq "NULL" || $flops == 0 || $others > 0 || ![string match BUFx12* [[$driver getMaster] getName]]} {
    continue
  }
  $driver swapMaster $leaf_master
  incr leaf_swaps
}
puts "clock: $leaf_swaps leaf buffers resized to [$leaf_master getName]"

source $::env(RSE_FLOW)/rse_scan_restitch.tcl

# Port budgets from the mean arrival
# The constraints are read again with the tree built, so that every port
# delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(RSE_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
flow_report_corners "clock tree"
source $::env(RSE_FLOW)/rse_hold_classes.tcl
hold_classes "clock tree" 20

# Setup and hold repair at both corners
# The resizer's stock limit of 20% new buffers stopped it with an error
# when every scan link needed a buffer, so it keeps 35%.
repair_timing_helper -max_buffer_percent 35
detailed_placement
check_placement -verbose
estimate_parasitics -placement
flow_report_corners "clock tree repaired"
hold_classes "clock tree repaired" 5
report_design_area
report_power -corner fast
