# Reserved M7 tracks of a routed rse database
# Usage: RSE_ODB=routed.odb openroad -exit scripts/check_m7_reserved.tcl
# With RSE_PLANT=copy.odb it only writes a copy with one M7 wire in a band.

set check check_m7_reserved
set failures {}

proc miss {message} {
  lappend ::failures $message
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Reserved track centres in database units, from the die origin
proc reserved_centres {die} {
  set centres {}
  set first [expr {[$die xMin] + round(0.016 * $::dbu)}]
  set pitch [expr {round(0.192 * $::dbu)}]
  for {set centre $first} {$centre <= [$die xMax]} {incr centre $pitch} {
    lappend centres $centre
  }
  return $centres
}

# Distance from an x interval to the nearest reserved centre, 0 when the
# interval covers one
proc band_distance {left right} {
  set pitch $::pitch
  set first [lindex $::centres 0]
  set last [lindex $::centres end]
  set low [expr {max(0, int(floor(double($left - $::band - $first) / $pitch)))}]
  set high [expr {int(ceil(double($right + $::band - $first) / $pitch))}]
  set nearest ""
  for {set index $low} {$index <= $high} {incr index} {
    set centre [expr {$first + $index * $pitch}]
    if {$centre > $last} {
      break
    }
    if {$left <= $centre && $right >= $centre} {
      set distance 0
    } else {
      set distance [expr {min(abs($left - $centre), abs($right - $centre))}]
    }
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $centre]
    }
  }
  return $nearest
}

proc take {kind owner left bottom right top} {
  incr ::shapes
  set nearest [band_distance $left $right]
  if {$nearest eq ""} {
    return
  }
  lassign $nearest distance centre
  if {$::worst eq "" || $distance < [lindex $::worst 0]} {
    set ::worst [list $distance $centre $kind $owner $left $bottom $right $top]
  }
  if {$distance < $::band} {
    incr ::violations
    dict incr ::by_kind $kind
  }
}

# Via boxes on M7, relative to the via origin
proc via_boxes {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M7"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc tech_via {id} {
  if {![info exists ::tech_vias($id)]} {
    set via [odb::dbTechVia_getTechVia $::tech $id]
    set ::tech_vias($id) [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName] [via_boxes $via]]
  }
  return $::tech_vias($id)
}

proc block_via {id} {
  if {![info exists ::block_vias($id)]} {
    set via [odb::dbVia_getVia $::block $id]
    set ::block_vias($id) [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName] [via_boxes $via]]
  }
  return $::block_vias($id)
}

proc layer_of {id} {
  if {![info exists ::layers($id)]} {
    set layer [odb::dbTechLayer_getTechLayer $::tech $id]
    set ::layers($id) [list [$layer getName] [expr {[$layer getWidth] / 2}]]
  }
  return $::layers($id)
}

# Half width under a non-default rule. The Tcl interface cannot look a
# layer rule up by its id, so the rules are searched.
proc rule_half_width {opcode id} {
  set owner [expr {($opcode & 0x80) ? $::block : $::tech}]
  if {![info exists ::rules($owner,$id)]} {
    foreach rule [$owner getNonDefaultRules] {
      foreach layer [$::tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set ::rules($owner,[$layer_rule getId]) [expr {[$layer_rule getWidth] / 2}]
        }
      }
    }
  }
  if {![info exists ::rules($owner,$id)]} {
    error "no layer rule $id for a wire"
  }
  return $::rules($owner,$id)
}

# Point and layer at a junction, walking back through the wire
proc junction_point {wire index} {
  set x ""
  set y ""
  set layer ""
  while {$index >= 0} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    switch [expr {$opcode & 0x1F}] {
      0 - 1 {
        if {$layer eq ""} {
          set layer [lindex [layer_of $data] 0]
        }
      }
      2 {
        set index $data
        continue
      }
      4 {
        if {$x eq ""} {
          set x $data
        }
      }
      5 {
        if {$y eq ""} {
          set y $data
        }
      }
      7 - 8 {
        if {$layer eq ""} {
          if {($opcode & 0x1F) == 7} {
            set via [block_via $data]
          } else {
            set via [tech_via $data]
          }
          set layer [lindex $via [expr {($opcode & 0x80) ? 0 : 1}]]
        }
      }
    }
    if {$x ne "" && $y ne "" && $layer ne ""} {
      return [list $layer $x $y]
    }
    incr index -1
  }
  error "junction without a point in [[$wire getNet] getName]"
}

proc segment {owner layer half_width x0 y0 ext0 x1 y1 ext1} {
  if {$layer ne "M7"} {
    return
  }
  if {$ext0 eq ""} {
    set ext0 $half_width
  }
  if {$ext1 eq ""} {
    set ext1 $half_width
  }
  if {$x0 == $x1} {
    if {$y0 <= $y1} {
      take wire $owner [expr {$x0 - $half_width}] [expr {$y0 - $ext0}] [expr {$x0 + $half_width}] [expr {$y1 + $ext1}]
    } else {
      take wire $owner [expr {$x0 - $half_width}] [expr {$y1 - $ext1}] [expr {$x0 + $half_width}] [expr {$y0 + $ext0}]
    }
  } elseif {$y0 == $y1} {
    if {$x0 <= $x1} {
      take wire $owner [expr {$x0 - $ext0}] [expr {$y0 - $half_width}] [expr {$x1 + $ext1}] [expr {$y0 + $half_width}]
    } else {
      take wire $owner [expr {$x1 - $ext1}] [expr {$y0 - $half_width}] [expr {$x0 + $ext0}] [expr {$y0 + $half_width}]
    }
  } else {
    error "diagonal M7 segment in $owner"
  }
}

# Shapes of a routed wire, decoded from its opcodes as the database's own
# shape iterator does (the Tcl interface has no shape iterator)
proc wire_shapes {wire owner} {
  set length [$wire length]
  set index 0
  set layer ""
  set half_width 0
  set has_width 0
  set points 0
  set x 0
  set y 0
  set ext ""
  while {$index < $length} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    incr index
    switch [expr {$opcode & 0x1F}] {
      0 - 1 - 13 {
        lassign [layer_of $data] layer half_width
        set points 0
      }
      2 {
        lassign [junction_point $wire $data] layer x y
        set half_width [lindex [layer_of [[$::tech findLayer $layer] getId]] 1]
        set ext ""
        set points 0
      }
      3 {
        set half_width [rule_half_width $opcode $data]
        set has_width 1
      }
      4 {
        set next_x $data
        if {$points == 0} {
          set opcode [$wire getOpcode $index]
          set next_y [$wire getData $index]
          incr index
        } else {
          set next_y $y
        }
        set next_ext ""
        if {$opcode & 0x80} {
          set next_ext [$wire getData $index]
          incr index
        }
        if {[incr points] > 1} {
          segment $owner $layer $half_width $x $y $ext $next_x $next_y $next_ext
        }
        set x $next_x
        set y $next_y
        set ext $next_ext
      }
      5 {
        incr points
        set next_ext ""
        if {$opcode & 0x80} {
          set next_ext [$wire getData $index]
          incr index
        }
        segment $owner $layer $half_width $x $y $ext $x $data $next_ext
        set y $data
        set ext $next_ext
      }
      6 {
        incr points
        if {$opcode & 0x80} {
          set ext $data
        } elseif {$ext ne ""} {
          set ext ""
        } elseif {$points > 1} {
          segment $owner $layer $half_width $x $y $ext $x $y ""
        }
      }
      7 - 8 {
        if {($opcode & 0x1F) == 7} {
          set via [block_via $data]
        } else {
          set via [tech_via $data]
        }
        set layer [lindex $via [expr {($opcode & 0x80) ? 0 : 1}]]
        if {!$has_width} {
          set half_width [lindex [layer_of [[$::tech findLayer $layer] getId]] 1]
        }
        set ext ""
        foreach box [lindex $via 2] {
          lassign $box left bottom right top
          take via $owner [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
        }
      }
      14 {
        set left $data
        set bottom [$wire getData $index]
        set right [$wire getData [expr {$index + 1}]]
        set top [$wire getData [expr {$index + 2}]]
        incr index 3
        if {$layer eq "M7"} {
          take patch $owner [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
        }
      }
      9 - 10 - 11 - 12 - 15 - 16 - 17 {
      }
      default {
        error "unknown wire opcode $opcode in $owner"
      }
    }
  }
}

proc box_shapes {kind owner box} {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    if {[$box getTechVia] ne "NULL"} {
      set via [tech_via [[$box getTechVia] getId]]
    } else {
      set via [block_via [[$box getBlockVia] getId]]
    }
    foreach rect [lindex $via 2] {
      lassign $rect left bottom right top
      take $kind $owner [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
    }
    return
  }
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M7"} {
    take $kind $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# A master's box as placed. The Tcl interface cannot hand a rectangle to
# dbTransform, so the orientation is applied here.
proc placed_box {inst box} {
  lassign [$inst getOrigin] origin_x origin_y
  lassign $box left bottom right top
  set xs {}
  set ys {}
  foreach {x y} [list $left $bottom $right $top] {
    switch [$inst getOrient] {
      R0 { set point [list $x $y] }
      R90 { set point [list [expr {-$y}] $x] }
      R180 { set point [list [expr {-$x}] [expr {-$y}]] }
      R270 { set point [list $y [expr {-$x}]] }
      MY { set point [list [expr {-$x}] $y] }
      MX { set point [list $x [expr {-$y}]] }
      MXR90 { set point [list $y $x] }
      MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
    }
    lappend xs [expr {[lindex $point 0] + $origin_x}]
    lappend ys [expr {[lindex $point 1] + $origin_y}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc plant {path} {
  set block $::block
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre [lindex [band_distance $middle $middle] 1]
  set x [expr {$centre + round(0.024 * $::dbu)}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  set net [odb::dbNet_create $block planted_m7_wire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer M7] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + round(2.0 * $::dbu)}]
  $encoder end
  write_db $path
  puts "$::check: planted an M7 wire centred at x = [um $x] um, 24 nm from the reserved track at [um $centre] um, in $path"
}

proc main {} {
  if {![file exists $::env(RSE_ODB)]} {
    error "no database at $::env(RSE_ODB)"
  }
  read_db $::env(RSE_ODB)
  set ::block [ord::get_db_block]
  if {$::block eq "NULL"} {
    error "no block in $::env(RSE_ODB)"
  }
  set ::tech [ord::get_db_tech]
  set ::dbu [$::block getDbUnitsPerMicron]
  set m7 [$::tech findLayer M7]
  if {$m7 eq "NULL"} {
    error "the technology has no M7"
  }
  set die [$::block getDieArea]
  set ::centres [reserved_centres $die]
  set ::pitch [expr {round(0.192 * $::dbu)}]
  set ::band [expr {round(0.048 * $::dbu)}]
  set half_track [expr {round(0.016 * $::dbu)}]
  set ::shapes 0
  set ::violations 0
  set ::by_kind {}
  set ::worst ""

  if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
    plant $::env(RSE_PLANT)
    return
  }

  # Routed and special wires, with their vias
  set routed 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      wire_shapes $wire [$net getName]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        box_shapes strap [$net getName] $box
      }
    }
  }
  if {$routed == 0} {
    error "no net has routed wires, so this is not a routed database"
  }

  # Block pins
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        box_shapes pin [$bterm getName] $box
      }
    }
  }

  # Obstructions, less the reserved-track blockages themselves
  set reserved {}
  foreach centre $::centres {
    dict set reserved [expr {$centre - $half_track}] $centre
  }
  set blockages 0
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [$box getTechLayer] eq $m7 &&
        [dict exists $reserved [$box xMin]] && [$box xMax] == [$box xMin] + 2 * $half_track} {
      incr blockages
      continue
    }
    box_shapes obstruction obstruction $box
  }

  # Instance pins and obstructions on M7, and fill
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set boxes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m7} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m7} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $boxes] > 0} {
        dict set masters [$master getName] $boxes
      }
    }
  }
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      continue
    }
    foreach box [dict get $masters $name] {
      take instance [$inst getName] {*}[placed_box $inst $box]
    }
  }
  foreach fill [$::block getFills] {
    if {[$fill getTechLayer] eq $m7} {
      set rect [$fill getRect]
      take fill fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }

  puts "$::check: reserved tracks [llength $::centres], blockages on them $blockages"
  puts "$::check: routed nets $routed, M7 shapes $::shapes, masters with M7 shapes [dict size $masters]"
  puts "$::check: shapes within 48 nm of a reserved centre $::violations"
  if {$::worst ne ""} {
    lassign $::worst distance centre kind owner left bottom right top
    puts "$::check: closest: $kind of $owner at x [um $left] to [um $right], y [um $bottom] to [um $top] um,\
      [um $distance] um from the reserved centre at x = [um $centre] um"
  }
  dict for {kind count} $::by_kind {
    miss "$count $kind shapes on M7 lie within 48 nm of a reserved track"
  }
}

if {[catch {main} message]} {
  puts "$check: FAIL: cannot check: $message"
  exit 1
}
if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
  exit 0
}
foreach failure $failures {
  puts "$check: FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
