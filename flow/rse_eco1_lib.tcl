# Procedures shared by the ECO 1 steps that start from a DEF
source $::env(RSE_ROOT)/flow/lib.tcl
set platform $::env(RSE_PLATFORM)

# The libraries of the frozen database, from the reduced kit
proc eco1_read_layout {def} {
  set lef $::platform/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $lef/$name.lef
  }
  read_def $def
}

# Timing as the frozen flow's repair stage reads it
proc eco1_read_timing {} {
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach pattern [list asap7sc7p5t_*_LVT_${process}_*.lib* asap7sc7p5t_*_SLVT_${process}_*.lib* fakeregfile_*.lib] {
      foreach path [lsort [glob $::platform/lib/NLDM/$pattern]] {
        read_liberty -corner $corner $path
      }
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(RSE_ROOT)/flow/rse.sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -hold 12 [get_pins {*u_macro/wclk *u_macro/rclk}]
  set ::env(PLATFORM_DIR) $::platform
  source $::env(RSE_ROOT)/flow/rse_rc.tcl
  foreach pattern $::env(RSE_DONT_USE) {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
}

# Extraction runs in a session of its own (flow/rse_eco1_extract.tcl): the
# extractor orders every net's wiring anew in the database, and a DEF written
# after it loses the router's patch rectangles on every net, frozen or not.
proc eco1_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

proc eco1_read_parasitics {spef label} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  flow_report_corners "eco1 $label"
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

proc eco1_read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# Fill around new cells
# Fill cells are indexed by row and 2 um bucket, so that the window of each
# new cell reads only its own. Fill within 4 um of a new cell's start is
# taken out, and the legalizer puts the cell on the free sites.
proc eco1_fill_index {} {
  set ::window [flow_to_dbu 4.0]
  set ::bucket [flow_to_dbu 2.0]
  set ::fill_grid {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::fill_grid [list [$box yMin] [expr {[$box xMin] / $::bucket}]] $inst
  }
  set ::row_ys [lsort -integer -unique [lmap row [$::block getRows] {lindex [$row getOrigin] 1}]]
}

proc eco1_clear_fill {insts} {
  set removed 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x0 [expr {$x - $::window}]
    set x1 [expr {$x + $::window}]
    set y0 [expr {$y - $::window}]
    set y1 [expr {$y + $::window}]
    foreach row $::row_ys {
      if {$row < $y0 - $::window || $row >= $y1} {
        continue
      }
      for {set column [expr {$x0 / $::bucket - 1}]} {$column <= $x1 / $::bucket} {incr column} {
        set key [list $row $column]
        if {![dict exists $::fill_grid $key]} {
          continue
        }
        set kept {}
        foreach fill [dict get $::fill_grid $key] {
          set box [$fill getBBox]
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $fill
            incr removed
          } else {
            lappend kept $fill
          }
        }
        dict set ::fill_grid $key $kept
      }
    }
  }
  return $removed
}

# Only the cells in ::movable move: every other cell is locked around the
# legalizer. A new cell keeps one site free on each side, so that it never
# abuts a frozen cell whose pins the router may have to reach again.
proc eco1_legalize {} {
  set new {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::movable [$inst getName]]} {
      lappend new [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $new] -left 1 -right 1
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::movable [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
