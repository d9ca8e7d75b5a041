# ECO 1 repair step: the routed ECO database from its DEF, with the
# parasitics that flow/rse_eco1_extract.tcl extracted from it, and
# setup and hold repaired on the changed paths. Every frozen cell keeps its
# master and place. Setup is repaired by giving new cells on failing paths
# the SLVT twin of their master (same footprint and pins, so neither cells
# nor wires move), hold by delay cells in front of failing endpoints. The
# resizer's own repair_timing stopped on this database, which has detailed
# wiring and no global routing: in its buffering (a crash in the global
# router's getPinGridPositions) and in every cell swap (a crash in the
# router's callback), with placement parasitics as well. The delay cells are
# legalized, and their nets lose their wiring and are listed for a second
# routing step.
source $::env(RSE_ROOT)/flow/rse_eco1_lib.tcl
set work $::env(RSE_ECO1_WORK)

# Setup repair by threshold-voltage swap: each new cell on a path below the
# margin at SS takes the SLVT twin of its master, which has the same
# footprint and pins, so no cell moves and no wire changes
proc eco1_vt_swap_setup {movable margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    # the path ends are read out before the first swap, which voids them
    set insts {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
          lappend insts [$iterm getInst]
        }
      }
    }
    set count 0
    foreach inst $insts {
      set name [$inst getName]
      if {![dict exists $movable $name] || [dict exists $swapped $name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      dict set swapped $name $master
      incr count
    }
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    puts [format "eco1 setup swap round %d: %d paths below %.0f ps, %d cells to SLVT, worst slack %.1f ps" \
            $round [llength $ends] $margin $count $worst]
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Hold repair by delay cells: each endpoint below the floor at FF, and each
# one below the margin whose path runs through a new cell,
# takes a delay cell in front of its pin, next to it, where its setup slack
# at SS leaves room for the cell. Frozen paths that pass keep their cells.
# The new net has no parasitics until the final extraction, which adds
# delay, so the figure here errs towards hold.
proc eco1_hold_cells {movable margin floor setup_floor master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set added {}
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin]
    # the path ends are read out first: a later timing query or edit voids them
    set found {}
    foreach end $ends {
      set pin [$end pin]
      set iterm [sta::sta_to_db_pin $pin]
      set path_iterms {}
      foreach path_pin [[$end path] pins] {
        set path_iterm [sta::sta_to_db_pin $path_pin]
        if {$path_iterm ne "NULL" && $path_iterm ne ""} {
          lappend path_iterms $path_iterm
        }
      }
      lappend found [list $pin $iterm [$end slack] $path_iterms]
    }
    set targets {}
    set skipped 0
    foreach entry $found {
      lassign $entry pin iterm slack path_iterms
      if {$iterm eq "NULL" || $iterm eq ""} {
        incr skipped
        continue
      }
      # the pin's hold slack in the SDC's unit (ps), the worst of the corners
      set slack_ps [expr {[get_property $pin slack_min] * 1.0}]
      if {$slack_ps >= $floor} {
        set touched 0
        foreach path_iterm $path_iterms {
          if {[dict exists $movable [[$path_iterm getInst] getName]]} {
            set touched 1
            break
          }
        }
        if {!$touched} {
          incr skipped
          continue
        }
      }
      set setup [expr {[get_property $pin slack_max] * 1.0}]
      if {$setup < $setup_floor} {
        puts [format "eco1 hold: %s keeps its miss, setup slack %.1f ps" [get_full_name $pin] $setup]
        incr skipped
        continue
      }
      lappend targets $iterm
    }
    set count 0
    foreach iterm $targets {
      set net [$iterm getNet]
      set index [llength $added]
      set cell [odb::dbInst_create $block $master eco1_hold_$index]
      set new_net [odb::dbNet_create $block eco1_hold_net_$index]
      $iterm disconnect
      $iterm connect $new_net
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $new_net
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend added $cell
      incr count
    }
    puts [format "eco1 hold round %d: %d endpoints below %.0f ps at FF, %d delay cells, %d left as they are (frozen paths that pass, or no setup room)" \
            $round [llength $ends] $margin $count $skipped]
    if {$count == 0} {
      break
    }
  }
  return $added
}

eco1_read_layout $::env(RSE_ECO1_DEF)
set block [ord::get_db_block]
eco1_read_timing
eco1_read_parasitics $::env(RSE_ECO1_SPEF) "routed, extracted"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# New cells of the first step
set movable {}
foreach line [eco1_read_names $::env(RSE_ECO1_CHANGES)] {
  lassign [split $line \t] kind name master
  if {$kind eq "added"} {
    dict set movable $name 1
  }
}

set swapped [eco1_vt_swap_setup $movable $::env(RSE_ECO1_SETUP_MARGIN)]
set hold_cells [eco1_hold_cells $movable $::env(RSE_ECO1_HOLD_MARGIN) $::env(RSE_ECO1_HOLD_FLOOR) 60 HB1xp67_ASAP7_75t_L]
flow_report_corners "eco1 repaired, wires of the delay cells not extracted"
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1

# Change list: the new masters of the swapped new cells, then the delay cells
set file [open $::env(RSE_ECO1_CHANGES)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set changes [open $::env(RSE_ECO1_CHANGES) w]
foreach line $lines {
  lassign [split $line \t] kind name master reason
  if {$kind eq "added" && [dict exists $swapped $name]} {
    set line [join [list $kind $name [[[$block findInst $name] getMaster] getName] "$reason; SLVT for setup"] \t]
  }
  puts $changes $line
}
foreach cell $hold_cells {
  set loads {}
  foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $cell} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts $changes [join [list added [$cell getName] [[$cell getMaster] getName] "hold delay cell in front of [join $loads]"] \t]
}
close $changes
# Swapped cells keep footprint, pins and wires; only the delay cells move
set repaired $hold_cells
puts "eco1: [llength $hold_cells] delay cells, [dict size $swapped] new cells to SLVT"

set movable {}
foreach inst $repaired {
  dict set movable [$inst getName] 1
}
set nets {}
if {[llength $repaired] > 0} {
  eco1_fill_index
  eco1_clear_fill $repaired
  eco1_legalize
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set out [open $work/eco1_nets_2.txt w]
puts $out [join [lsort [dict keys $nets]] \n]
close $out
puts "eco1: [dict size $nets] nets to route after repair"
write_def $work/eco1_repaired.def
