# Scan chains again, in the order of the clock tree
# Chain neighbours under one leaf buffer share their whole clock path, so
# their shift path needs no hold buffer, while a link between far leaves
# sees the skew and the derates of two branches. Once the tree is built,
# each domain's scan flops are taken leaf by leaf in a depth-first walk of
# the tree and cut into as many chains as the placement stage made.
source $::env(RSE_FLOW)/lib.tcl

set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Clock cells that pass the clock on
proc restitch_tree_cell {master} {
  foreach pattern {BUF* CKINV* INV* ICG*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Scan flops and child nets of one clock net
proc restitch_loads {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[restitch_tree_cell $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    }
  }
  return [list $flops $children]
}

# Flop centroid and count below each net, for the walk's choices
proc restitch_weigh {net} {
  if {[dict exists $::restitch_weight [$net getId]]} {
    return [dict get $::restitch_weight [$net getId]]
  }
  lassign [restitch_loads $net] flops children
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $flops {
    lassign [restitch_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach child $children {
    lassign [restitch_weigh $child] child_count child_x child_y
    set sum_x [expr {$sum_x + $child_count * $child_x}]
    set sum_y [expr {$sum_y + $child_count * $child_y}]
    incr count $child_count
  }
  if {$count == 0} {
    set result {0 0.0 0.0}
  } else {
    set result [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  dict set ::restitch_weight [$net getId] $result
  return $result
}

# Nearest remaining item to the cursor, by Manhattan distance
proc restitch_nearest {items cursor} {
  lassign $cursor cursor_x cursor_y
  set best 0
  set best_distance 1e30
  set index 0
  foreach item $items {
    lassign $item name x y
    set distance [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Depth-first walk: a net's own flops by nearest neighbour from the
# cursor, then its subtrees, nearest centroid first
proc restitch_walk {net} {
  lassign [restitch_loads $net] flops children
  set points [lmap inst $flops {list $inst {*}[restitch_centre $inst]}]
  while {[llength $points] > 0} {
    set index [restitch_nearest $points $::restitch_cursor]
    set point [lindex $points $index]
    set points [lreplace $points $index $index]
    lappend ::restitch_order [lindex $point 0]
    set ::restitch_cursor [lrange $point 1 2]
  }
  set subtrees {}
  foreach child $children {
    lassign [restitch_weigh $child] count x y
    if {$count > 0} {
      lappend subtrees [list $child $x $y]
    }
  }
  while {[llength $subtrees] > 0} {
    set index [restitch_nearest $subtrees $::restitch_cursor]
    set child [lindex $subtrees $index 0]
    set subtrees [lreplace $subtrees $index $index]
    restitch_walk $child
  }
}

proc restitch_wire {chain} {
  set length 0.0
  set previous ""
  foreach inst $chain {
    set point [restitch_centre $inst]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [flow_um $length]
}

proc restitch_leaf_changes {chain} {
  set changes 0
  set previous ""
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Scan flop or scan_out buffer that a net reaches, through buffers
proc restitch_next {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$load getMaster] getName]]} {
        return $load
      }
      if {[string match scan_out*_buffer [$load getName]]} {
        return $load
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc restitch_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  flow_fail "clock pin of [[$iterm getInst] getName] reaches no port"
}

# Present chains, traced from each scan_in buffer to its scan_out buffer,
# since the chain list of the placement stage is rewritten below
set chains {}
set chain_clocks {}
for {set port 0} {[$block findInst "scan_in${port}_buffer"] ne "NULL"} {incr port} {
  set head [[[$block findInst "scan_in${port}_buffer"] findITerm Y] getNet]
  set chain {}
  set inst [restitch_next $head]
  while {$inst ne "NULL" && [$inst getName] ne "scan_out${port}_buffer"} {
    lappend chain $inst
    set inst [restitch_next [[$inst findITerm QN] getNet]]
  }
  if {$inst eq "NULL" || [llength $chain] == 0} {
    flow_fail "chain $port breaks after [llength $chain] flops"
  }
  lappend chains $port $chain
  dict lappend chain_clocks [restitch_clock [[lindex $chain 0] findITerm CLK]] $port
}
if {$port != 8} {
  flow_fail "$port scan chains found, 8 expected"
}

# Tree order of each domain's flops
set ::restitch_weight {}
set new_chains {}
dict for {clock ports} $chain_clocks {
  set members {}
  foreach port $ports {
    foreach inst [dict get $chains $port] {
      dict set members [$inst getName] 1
    }
  }
  set ::restitch_order {}
  set root [[$block findBTerm $clock] getNet]
  set ::restitch_cursor [restitch_centre [lindex [dict get $chains [lindex $ports 0]] 0]]
  restitch_walk $root
  set order [lmap inst $::restitch_order {expr {[dict exists $members [$inst getName]] ? $inst : [continue]}}]
  if {[llength $order] != [dict size $members]} {
    flow_fail "the walk of $clock found [llength $order] of its [dict size $members] scan flops"
  }
  set total [llength $order]
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    dict set new_chains $port [lrange $order $first $last]
    incr index
  }
}

# Stitch again
# SI pins move to the new neighbour's QN net, and buffers that served only
# the old scan links are removed.
set clocks_of {}
dict for {clock ports} $chain_clocks {
  foreach port $ports {
    dict set clocks_of $port $clock
  }
}
set report {}
dict for {port chain} $new_chains {
  set old [dict get $chains $port]
  puts [format "scan: chain %d before, %d flops, %.0f um between flops, %d leaf changes" $port [llength $old] \
    [restitch_wire $old] [restitch_leaf_changes $old]]
  foreach inst $old {
    [$inst findITerm SI] disconnect
  }
}
dict for {port chain} $new_chains {
  set head [[[$block findInst "scan_in${port}_buffer"] findITerm Y] getNet]
  set previous $head
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [[$block findInst "scan_out${port}_buffer"] findITerm A]
  $output disconnect
  $output connect $previous
  puts [format "scan: chain %d after, %d flops, %.0f um between flops, %d leaf changes" $port [llength $chain] \
    [restitch_wire $chain] [restitch_leaf_changes $chain]]
  lappend report [list $port [dict get $clocks_of $port] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Buffers left without loads
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set changed 1
  }
}
puts "scan: $removed buffers without loads removed"

set handle [open $::env(RESULTS_DIR)/rse_scan_chains.txt w]
foreach chain $report {
  puts $handle [join $chain " "]
}
close $handle
