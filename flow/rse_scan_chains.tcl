# Scan chains, stitched by location after global placement
source $::env(RSE_FLOW)/lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Chains per clock, in port order. Chains 0 to 6 share the core flops and
# chain 7 holds the fabric flops, so no chain crosses a clock domain.
set chain_plan {core_clk 7 fab_clk 1}
set ::scan_port_master [$db findMaster BUFx2_ASAP7_75t_L]

# Clock port that reaches a clock pin through clock gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      flow_fail "clock of [[$iterm getInst] getName] passes [$master getName]"
    }
  }
  flow_fail "clock pin of [[$iterm getInst] getName] reaches no port"
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over one group of flops: bands of equal height, swept east and
# west in turn, from north to south or from south to north. The band height
# sqrt(3 A / N) balances the sweeps against the steps between bands.
proc scan_serpentine {flops southward} {
  if {[llength $flops] == 0} {
    return {}
  }
  set points {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend points [list $inst $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set band [expr {max(sqrt(3.0 * $width * $height / [llength $points]), [flow_to_dbu 0.54])}]
  set bottom [tcl::mathfunc::min {*}$ys]

  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(([lindex $point 2] - $bottom) / $band)}] $point
  }
  set order [lsort -integer [dict keys $bands]]
  if {$southward} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach index $order {
    set sorted [lsort -real -index 1 [dict get $bands $index]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    foreach point $sorted {
      lappend result [lindex $point 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $result
}

# Split a domain into vertical strips of equal count, one per chain. Each
# chain runs down the west half of its strip and back up the east half, so
# both of its ends lie near the scan pins on the north edge.
proc scan_order {flops count} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list $inst [lindex [scan_centre $inst] 0]]
  }
  set by_x [lsort -real -index 1 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lmap pair [lrange $by_x $first $last] {lindex $pair 0}]
    set middle [expr {[llength $strip] / 2}]
    set west [scan_serpentine [lrange $strip 0 [expr {$middle - 1}]] 1]
    set east [scan_serpentine [lrange $strip $middle end] 0]
    lappend chains [concat $west $east]
  }
  return $chains
}

# A plain buffer beside a port, placed for the detailed placer to legalize
proc scan_port_buffer {name bterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::scan_port_master $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [flow_to_dbu 1.0])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [flow_to_dbu 1.08])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    flow_fail "[$inst getName] is already on a chain"
  }
  dict lappend domains [scan_clock_root [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $domains] {
  if {![dict exists $chain_plan $clock]} {
    flow_fail "scan flops on $clock, which has no chain"
  }
}

# Stitch
# SDFH has only QN, so each flop passes the inverse of its scan input and
# a chain of N flops inverts when N is odd.
set port 0
set report {}
dict for {clock count} $chain_plan {
  if {![dict exists $domains $clock]} {
    flow_fail "no scan flops on $clock"
  }
  foreach chain [scan_order [dict get $domains $clock] $count] {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      flow_fail "no scan ports for chain $port"
    }

    # Input port buffer feeds the first flop
    set input_net [$scan_in getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $input_net
    }
    if {[llength [$input_net getITerms]] > 0} {
      flow_fail "scan_in\[$port\] already drives [llength [$input_net getITerms]] pins"
    }
    set buffer [scan_port_buffer "scan_in${port}_buffer" $scan_in]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_chain${port}_head"]
    [$buffer findITerm Y] connect $previous

    set wire 0
    set last_point [scan_centre [lindex $chain 0]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      if {[[$inst findITerm SE] getNet] eq "NULL"} {
        flow_fail "[$inst getName] has no scan enable"
      }
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${port}_[llength $report]_[$inst getId]"]
        $output connect $previous
      }
      set point [scan_centre $inst]
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
      set last_point $point
    }

    # The tie cell that held scan_out low gives way to an output buffer
    set output_net [$scan_out getNet]
    foreach iterm [$output_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal]} {
        flow_fail "scan_out\[$port\] has a load before stitching"
      }
      if {![string match TIE* [$master getName]]} {
        flow_fail "scan_out\[$port\] is driven by [$master getName], not a tie cell"
      }
      if {[llength [[$iterm getInst] getITerms]] > 3} {
        flow_fail "tie cell [[$iterm getInst] getName] has other pins"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    set buffer [scan_port_buffer "scan_out${port}_buffer" $scan_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net

    set length [llength $chain]
    lappend report [list $port $clock $length [$buffer getName] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts [format "scan: chain %d on %s, %d flops, %.0f um between flops, %s" $port $clock $length \
      [flow_um $wire] [expr {$length % 2 ? "inverting" : "not inverting"}]]
    incr port
  }
}

# Power for the new buffers
global_connect

# Chain list for the shift simulation: port, clock, length, first and last flop
set handle [open $::env(RESULTS_DIR)/rse_scan_chains.txt w]
foreach chain $report {
  lassign $chain port clock length buffer first last
  puts $handle "$port $clock $length $first $last"
}
close $handle
