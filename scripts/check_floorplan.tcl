# Floorplan and scan targets on a placed rse database.
# Usage: RSE_ODB=placed.odb RSE_ROOT=. openroad -exit scripts/check_floorplan.tcl

set failures {}
set notes {}

proc miss {message} {
  lappend ::failures $message
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc main {} {
  set root $::env(RSE_ROOT)
  read_db $::env(RSE_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $::env(RSE_ODB)"
  }
  set tech [ord::get_db_tech]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Outline: 1.5:1, long east-west
  set width [um [$die dx]]
  set height [um [$die dy]]
  if {abs($width / $height - 1.5) > 0.001} {
    miss [format "outline %.3f x %.3f um is not 1.5:1 east-west" $width $height]
  }

  # Utilization: cells, taps and macros over the core, from a 50% start
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$used / $core_area}]
  if {$utilization < 0.45 || $utilization > 0.62} {
    miss [format "utilization %.1f%% is outside 45%% to 62%%" [expr {100 * $utilization}]]
  }
  lappend ::notes [format "utilization %.1f%% of %.1f um2, %d instances" [expr {100 * $utilization}] $core_area $cells]

  # Filter macros: four columns west to east by hash, generation 0 above 1,
  # lo in MY facing hi in R0 across at least 14 um, columns back to back,
  # the array north of the centre
  set filter {}
  set fifo {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {^u_array\.g_hash\\?\[(\d)\\?\]\.g_gen\\?\[(\d)\\?\]\.u_part\.u_mem_(lo|hi)\.u_macro$} $name -> hash generation half]} {
      dict set filter $hash $generation $half $inst
    } elseif {[regexp {^u_fifo\.g_bank\\?\[(\d)\\?\]\.u_mem\.u_macro$} $name -> bank]} {
      dict set fifo $bank $inst
    } else {
      miss "macro $name is not in the floorplan"
    }
  }
  set array_bottom 1e9
  set array_top -1e9
  set found 0
  for {set hash 0} {$hash < 4} {incr hash} {
    for {set generation 0} {$generation < 2} {incr generation} {
      foreach half {lo hi} orientation {MY R0} {
        if {![dict exists $filter $hash $generation $half]} {
          miss "filter macro hash $hash generation $generation $half is missing"
          continue
        }
        incr found
        set inst [dict get $filter $hash $generation $half]
        if {[$inst getOrient] ne $orientation} {
          miss "[$inst getName] is [$inst getOrient], not $orientation"
        }
        set box [$inst getBBox]
        set array_bottom [expr {min($array_bottom, [$box yMin])}]
        set array_top [expr {max($array_top, [$box yMax])}]
      }
      if {![dict exists $filter $hash $generation lo] || ![dict exists $filter $hash $generation hi]} {
        continue
      }
      set lo [[dict get $filter $hash $generation lo] getBBox]
      set hi [[dict get $filter $hash $generation hi] getBBox]
      set channel [um [expr {[$hi xMin] - [$lo xMax]}]]
      if {$channel < 14.0} {
        miss [format "hash %d generation %d channel is %.2f um, under 14" $hash $generation $channel]
      }
      if {[$lo yMin] != [$hi yMin]} {
        miss "hash $hash generation $generation macros are not level"
      }
      if {$generation == 1 && [dict exists $filter $hash 0 lo]} {
        set upper [[dict get $filter $hash 0 lo] getBBox]
        if {[$upper yMin] < [$lo yMax]} {
          miss "hash $hash generation 0 is not above generation 1"
        }
      }
      if {$hash > 0 && [dict exists $filter [expr {$hash - 1}] $generation hi]} {
        set west [[dict get $filter [expr {$hash - 1}] $generation hi] getBBox]
        if {[$west xMax] != [$lo xMin]} {
          miss "hash [expr {$hash - 1}] and $hash columns do not meet back to back"
        }
      }
    }
  }
  if {$found == 16 && ($array_bottom + $array_top) / 2 <= ([$die yMin] + [$die yMax]) / 2} {
    miss "the filter array is not north of the centre"
  }

  # FIFO macros: along the south edge, bank 0 westmost
  set previous -1
  for {set bank 0} {$bank < 4} {incr bank} {
    if {![dict exists $fifo $bank]} {
      miss "FIFO bank $bank is missing"
      continue
    }
    set box [[dict get $fifo $bank] getBBox]
    if {[$box yMin] != [$core yMin]} {
      miss "FIFO bank $bank is not on the south edge of the core"
    }
    if {[$box xMin] <= $previous} {
      miss "FIFO bank $bank is out of order"
    }
    set previous [$box xMin]
  }

  # Keep-outs: no cell inside the 1.08 um halo of a macro
  set halo [expr {round(1.08 * $::dbu)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
        miss "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }

  # Pins: side and layer by interface
  set sides {
    {^ig_evt_} west M4
    {^eg_evt_} east M4
    {^rpt_} south M5
    {^(ahb_|core_clk$|core_rst_n$|fab_clk$|scan_|test_mode$)} north M5
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {pattern side layer} $sides {
      if {[regexp $pattern $name]} {
        set expected [list $side $layer]
        break
      }
    }
    if {$expected eq ""} {
      miss "port $name has no side in the floorplan"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      miss "port $name has [llength $pins] pins"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch [lindex $expected 0] {
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      }
      if {!$on_edge || $layer ne [lindex $expected 1]} {
        miss "port $name is on $layer away from or off the [lindex $expected 0] edge"
      }
    }
  }

  # Routing layers: M2 to M7 in the flow's settings, nothing above M7 in
  # the technology
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
    miss "routing layers of the technology are $routing"
  }
  set settings [open $root/flow/rse_setup.mk]
  set text [read $settings]
  close $settings
  if {![regexp {MIN_ROUTING_LAYER\s*=\s*M2\s} $text] || ![regexp {MAX_ROUTING_LAYER\s*=\s*M7\s} $text]} {
    miss "the flow does not route on M2 to M7"
  }

  # Reserved M7 tracks: a 32 nm blockage over the whole height on every
  # track with k divisible by 3, and no other M7 shape within 48 nm of one
  set m7 [$tech findLayer M7]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
      continue
    }
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] && [$box getDX] == round(0.032 * $::dbu)} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set reserved {}
  for {set k 0} {0.016 + 0.064 * $k + 0.016 <= [um [$die xMax]]} {incr k 3} {
    set centre [expr {round((0.016 + 0.064 * $k) * $::dbu)}]
    lappend reserved $centre
    if {![dict exists $blocked $centre]} {
      miss [format "reserved M7 track at x = %.3f um has no blockage" [um $centre]]
    }
  }
  set band [expr {round(0.048 * $::dbu)}]
  set pitch [expr {round(0.192 * $::dbu)}]
  set first [expr {round(0.016 * $::dbu)}]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} {
          continue
        }
        set nearest [expr {$first + $pitch * round(double([$box xMin] - $first) / $pitch)}]
        foreach centre [list [expr {$nearest - $pitch}] $nearest [expr {$nearest + $pitch}]] {
          if {[$box xMin] < $centre + $band && [$box xMax] > $centre - $band} {
            miss [format "%s M7 shape at x = %.3f to %.3f um is within 48 nm of a reserved track" \
              [$net getName] [um [$box xMin]] [um [$box xMax]]]
          }
        }
      }
    }
  }
  lappend ::notes "reserved M7 tracks: [llength $reserved]"

  # Scan: every flop without an asynchronous reset is a scan flop, except
  # the synchronizers (the instances that hold a meta register), which stay
  # off the chains. Once any scan input is driven, every chain runs from
  # scan_in to scan_out.
  set synchronizers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(.*\.)meta(\$.*)?$} [$inst getName] -> prefix]} {
      lappend synchronizers $prefix
    }
  }
  set plain 0
  set scan 0
  set stitched 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set synchronizer 0
    foreach prefix $synchronizers {
      if {[string first $prefix [$inst getName]] == 0} {
        set synchronizer 1
      }
    }
    if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
      if {!$synchronizer} {
        incr plain
      }
    } elseif {[string match SDFH* $master]} {
      incr scan
      set si [[$inst findITerm SI] getNet]
      if {$si ne "NULL"} {
        incr stitched
      }
    }
  }
  if {$plain > 0 || $scan == 0} {
    miss "$plain flops are not scan flops ($scan are)"
  }
  if {$stitched > 0 && $stitched != $scan} {
    miss "$stitched of $scan scan flops are on a chain"
  }
  if {$stitched == 0} {
    lappend ::notes "scan: $scan scan flops, chains not stitched yet"
  } else {
    lappend ::notes "scan: $scan scan flops, all on chains"
  }
}

if {[catch {main} message]} {
  puts "check_floorplan: FAIL: cannot read the design: $message"
  exit 1
}
foreach note $notes {
  puts "check_floorplan: $note"
}
foreach failure [lrange $failures 0 49] {
  puts "check_floorplan: FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] misses"
  exit 1
}
puts "check_floorplan: pass"
