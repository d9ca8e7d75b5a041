# Reserved tracks back, strap check and feed-site block pins after pdngen
source $::env(RSE_FLOW)/lib.tcl
source $::env(RSE_FLOW)/rse_grid.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set m7 [[ord::get_db_tech] findLayer M7]
foreach box $::flow_reserved_m7 {
  odb::dbObstruction_create $block $m7 {*}$box
}

# Straps must sit where the geometry says, M7 ones off the reserved tracks
set dbu [flow_dbu]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M7"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set track [expr {($centre - 0.016) / 0.064}]
      if {abs($track - round($track)) > 1e-6 || round($track) % 3 == 0} {
        flow_fail "$net_name M7 strap at x = $centre um is not on a free track"
      }
      if {[$box getDX] != [flow_to_dbu [dict get $grid_m7 width]]} {
        flow_fail "$net_name M7 strap at x = $centre um is not minimum width"
      }
    }
  }
}

# Feed sites
# The rail's M7 strap segments inside each square become its block pins.
# VDD sites lie on a lattice through the die centre.
set die [$block getDieArea]
set centre_x [expr {[flow_um [$die xMax]] / 2}]
set centre_y [expr {[flow_um [$die yMax]] / 2}]
set half [expr {$feed_size / 2}]
set feed_list {}
foreach net_name {VDD VSS} shift_x [list 0.0 $feed_offset_x] shift_y [list 0.0 $feed_offset_y] {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set sites 0
  for {set i -10} {$i <= 10} {incr i} {
    for {set j -10} {$j <= 10} {incr j} {
      set x [expr {$centre_x + $shift_x + $i * $feed_pitch}]
      set y [expr {$centre_y + $shift_y + $j * $feed_pitch}]
      set left [flow_to_dbu [expr {$x - $half}]]
      set right [flow_to_dbu [expr {$x + $half}]]
      set bottom [flow_to_dbu [expr {$y - $half}]]
      set top [flow_to_dbu [expr {$y + $half}]]
      if {$left < [$core xMin] || $right > [$core xMax] || $bottom < [$core yMin] || $top > [$core yMax]} {
        continue
      }
      set segments 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m7} {
            continue
          }
          if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m7 [$box xMin] $bottom [$box xMax] $top
            $bpin setPlacementStatus FIRM
            incr segments
          }
        }
      }
      if {$segments == 0} {
        flow_fail "$net_name feed site at $x $y has no M7 strap"
      }
      lappend feed_list [format "%s M7 %.3f %.3f %d" $net_name $x $y $segments]
      incr sites
    }
  }
  puts "feed sites: $net_name $sites"
}
set handle [open $::env(RESULTS_DIR)/rse_feed_sites.txt w]
puts $handle [join $feed_list "\n"]
close $handle

source $::env(RSE_FLOW)/rse_stack_caps.tcl
