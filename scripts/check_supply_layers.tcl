# Layers of the VDD and VSS shapes of an rse database, any stage from the grid on
# Usage: RSE_ODB=stage.odb openroad -exit scripts/check_supply_layers.tcl
# With RSE_PLANT=copy.odb it only writes a copy with an M2 follow-pin rail
# drawn along every row boundary.

set check check_supply_layers
set failures {}

# A stack's landing metal on M2 to M4 is the metal of its own vias, which
# may reach this far past the via's cuts
set landing_overhang_nm 20

# The longest DRCFILL piece that still counts as a stack's landing metal
set landing_patch_um 0.5

# Via metal on M2 to M4 by layer and 1 um bin, for the landing lookup
proc landing_bin {layer x y} {
  set size [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
  return [list $layer [expr {$x / $size}] [expr {$y / $size}]]
}

proc touches_via_metal {via_metal layer left bottom right top} {
  lassign [landing_bin $layer [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]] - bin_x bin_y
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list $layer [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      if {![dict exists $via_metal $key]} {
        continue
      }
      foreach box [dict get $via_metal $key] {
        lassign $box via_left via_bottom via_right via_top
        if {$left <= $via_right && $right >= $via_left && $bottom <= $via_top && $top >= $via_bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

proc miss {message} {
  lappend ::failures $message
}

proc layer_level {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [$layer getRoutingLevel]
  }
  set below [$layer getLowerLayer]
  if {$below eq "NULL"} {
    return 0
  }
  return [expr {[$below getRoutingLevel] + 0.5}]
}

proc plant {block path} {
  set m2 [[ord::get_db_tech] findLayer M2]
  set core [$block getCoreArea]
  set rails 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set net [$block findNet [expr {$rails % 2 ? "VSS" : "VDD"}]]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $m2 [$core xMin] [expr {[$box yMin] - 9}] [$core xMax] [expr {[$box yMin] + 9}] FOLLOWPIN
    incr rails
  }
  write_db $path
  puts "$::check: planted $rails M2 follow-pin rails in $path"
}

# Metal and cut shapes of one via instance, placed, as {layer xMin yMin xMax yMax}
proc via_shapes {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  lassign [$sbox getViaXY] x y
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

proc main {} {
  if {![file exists $::env(RSE_ODB)]} {
    error "no database at $::env(RSE_ODB)"
  }
  read_db $::env(RSE_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $::env(RSE_ODB)"
  }
  if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
    plant $block $::env(RSE_PLANT)
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set overhang_limit [expr {$::landing_overhang_nm * $dbu / 1000.0}]

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name"
    }
    set wires {}
    set landings {}
    set lengths {}
    set worst_overhang 0
    set stray {}
    set via_metal {}
    set patches {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set shapes [via_shapes $sbox]
          set cuts [lmap shape $shapes {
            if {[[lindex $shape 0] getType] ne "CUT"} continue
            set shape
          }]
          if {[llength $cuts] == 0} {
            miss "$net_name via at [$sbox getViaXY] has no cuts"
            continue
          }
          foreach shape $shapes {
            lassign $shape layer left bottom right top
            set level [layer_level $layer]
            if {$level > 7} {
              miss "$net_name via shape on [$layer getName] at [flow_point $left $bottom $dbu]"
            }
            if {[$layer getType] ne "ROUTING"} {
              continue
            }
            dict incr landings [$layer getName]
            if {$level < 2 || $level > 4} {
              continue
            }
            set bin [landing_bin [$layer getName] [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
            dict lappend via_metal $bin [list $left $bottom $right $top]

            # The metal must stay over the via's own cuts on the layers next to it
            set near {}
            foreach cut $cuts {
              lassign $cut cut_layer
              if {abs([layer_level $cut_layer] - $level) == 0.5} {
                lappend near [lrange $cut 1 end]
              }
            }
            set cut_left [tcl::mathfunc::min {*}[lmap cut $near {lindex $cut 0}]]
            set cut_bottom [tcl::mathfunc::min {*}[lmap cut $near {lindex $cut 1}]]
            set cut_right [tcl::mathfunc::max {*}[lmap cut $near {lindex $cut 2}]]
            set cut_top [tcl::mathfunc::max {*}[lmap cut $near {lindex $cut 3}]]
            set overhang [expr {max(0, $cut_left - $left, $right - $cut_right, $cut_bottom - $bottom, $top - $cut_top)}]
            set worst_overhang [expr {max($worst_overhang, $overhang)}]
            if {$overhang > $overhang_limit} {
              lappend stray [format "%s %s via metal reaches %.3f um past its cuts at %s" $net_name \
                [$layer getName] [expr {double($overhang) / $dbu}] [flow_point $left $bottom $dbu]]
            }
          }
          continue
        }
        set layer [$sbox getTechLayer]
        set name [$layer getName]
        set level [layer_level $layer]
        set length [expr {double(max([$sbox getDX], [$sbox getDY])) / $dbu}]
        dict incr wires $name
        dict set lengths $name [expr {([dict exists $lengths $name] ? [dict get $lengths $name] : 0.0) + $length}]
        if {$level > 7} {
          miss "$net_name has a $name shape above M7 at [flow_point [$sbox xMin] [$sbox yMin] $dbu]"
        } elseif {$level >= 2 && $level <= 4} {
          lappend patches [list $name [$sbox getWireShapeType] $length [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }

    # pdngen adds short DRCFILL pieces to a stack's landing metal for the
    # minimum area. Any other wire on M2 to M4 is outside a via stack.
    set landing_patches 0
    foreach patch $patches {
      lassign $patch name type length left bottom right top
      set landing 0
      if {$type eq "DRCFILL" && $length <= $::landing_patch_um} {
        set landing [touches_via_metal $via_metal $name $left $bottom $right $top]
      }
      if {$landing} {
        incr landing_patches
        dict set wires $name [expr {[dict get $wires $name] - 1}]
        dict set lengths $name [expr {[dict get $lengths $name] - $length}]
        continue
      }
      lappend stray [format "%s %s %s of %.3f um at %s, outside any via stack" $net_name \
        [string tolower $type] $name $length [flow_point $left $bottom $dbu]]
    }
    dict for {name count} $wires {
      if {$count == 0} {
        dict unset wires $name
      }
    }
    puts [format "%s: %s minimum-area pieces of stack landing metal: %d" $::check $net_name $landing_patches]

    # Signal-style wiring on a supply net is not expected at all
    if {[$net getWire] ne "NULL"} {
      miss "$net_name has routed (non-special) wiring"
    }

    foreach name [lsort [dict keys $wires]] {
      puts [format "%s: %s %s: %d wires, %.1f um" $::check $net_name $name [dict get $wires $name] [dict get $lengths $name]]
    }
    foreach name [lsort [dict keys $landings]] {
      puts [format "%s: %s %s: metal of %d vias" $::check $net_name $name [dict get $landings $name]]
    }
    puts [format "%s: %s layers with shapes: %s" $::check $net_name [lsort -unique [concat [dict keys $wires] [dict keys $landings]]]]
    puts [format "%s: %s via metal on M2 to M4 reaches at most %.3f um past its cuts (limit %.3f)" $::check $net_name \
      [expr {double($worst_overhang) / $dbu}] [expr {$overhang_limit / $dbu}]]
    set m2_length [expr {[dict exists $lengths M2] ? [dict get $lengths M2] : 0.0}]
    puts [format "%s: %s M2 wire outside via stacks: %.1f um" $::check $net_name $m2_length]
    foreach message [lrange $stray 0 9] {
      miss $message
    }
    if {[llength $stray] > 10} {
      miss "$net_name: [expr {[llength $stray] - 10}] more shapes on M2 to M4 outside a via stack"
    }
  }
}

proc flow_point {x y dbu} {
  return [format "(%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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
