# Outline and utilization of rse: 1.5:1 east-west, 50% at the floorplan
# Usage: RSE_FLOORPLAN_ODB=floorplan.odb RSE_ODB=placed.odb openroad -exit scripts/check_utilization.tcl
# With RSE_PLANT=copy.odb it only writes a copy of RSE_ODB with the die
# 10% wider.

set check check_utilization
set ratio_target 1.5
set ratio_tolerance 0.01
set start_target 50.0
set start_tolerance 1.0
set failures {}

proc miss {message} {
  lappend ::failures $message
}

proc open_block {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no block in $path"
  }
  set ::database $db
  return [$chip getBlock]
}

# Area in um2 of the instances of one kind
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set result {cells 0.0 taps 0.0 macros 0.0 spacers 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set kind spacers
    } else {
      set kind cells
    }
    dict set result $kind [expr {[dict get $result $kind] + $area}]
  }
  return $result
}

proc size {block box} {
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}

proc plant {path} {
  set block [open_block $::env(RSE_ODB)]
  set die [$block getDieArea]
  set wider [expr {[$die xMin] + round(1.1 * [$die dx])}]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
  odb::write_db $::database $path
  puts "$::check: planted a die 10% wider in $path"
}

proc main {} {
  if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
    plant $::env(RSE_PLANT)
    return
  }

  # Starting utilization: cells and macros over the core at the floorplan
  set block [open_block $::env(RSE_FLOORPLAN_ODB)]
  set start_die [size $block [$block getDieArea]]
  set start_area [areas $block]
  lassign [size $block [$block getCoreArea]] core_width core_height
  set start [expr {100.0 * ([dict get $start_area cells] + [dict get $start_area macros]) / ($core_width * $core_height)}]

  # Outline and placed utilization: cells, taps and macros over the core
  set block [open_block $::env(RSE_ODB)]
  lassign [size $block [$block getDieArea]] die_width die_height
  lassign [size $block [$block getCoreArea]] core_width core_height
  set placed_area [areas $block]
  set used [expr {[dict get $placed_area cells] + [dict get $placed_area taps] + [dict get $placed_area macros]}]
  set placed [expr {100.0 * $used / ($core_width * $core_height)}]
  set die_ratio [expr {$die_width / $die_height}]
  set core_ratio [expr {$core_width / $core_height}]

  puts [format "%s: die %.3f x %.3f um, ratio %.4f:1 (target 1.5:1 within 1%%)" $::check $die_width $die_height $die_ratio]
  puts [format "%s: core %.3f x %.3f um = %.1f um2, ratio %.4f:1" $::check $core_width $core_height \
    [expr {$core_width * $core_height}] $core_ratio]
  puts [format "%s: starting utilization %.2f%% (cells %.1f um2, macros %.1f um2; target 50%% within 1 point)" \
    $::check $start [dict get $start_area cells] [dict get $start_area macros]]
  puts [format "%s: placed utilization %.2f%% (cells %.1f um2, taps %.1f um2, macros %.1f um2; fill and decap %.1f um2 left out)" \
    $::check $placed [dict get $placed_area cells] [dict get $placed_area taps] [dict get $placed_area macros] \
    [dict get $placed_area spacers]]

  if {abs($die_ratio / $::ratio_target - 1.0) > $::ratio_tolerance} {
    miss [format "die ratio %.4f:1 is more than 1%% from 1.5:1" $die_ratio]
  }
  if {$die_width <= $die_height} {
    miss "the die is not long east-west"
  }
  if {abs($start - $::start_target) > $::start_tolerance} {
    miss [format "starting utilization %.2f%% is more than 1 point from 50%%" $start]
  }
  if {abs([lindex $start_die 0] - $die_width) > 1e-6 || abs([lindex $start_die 1] - $die_height) > 1e-6} {
    miss [format "the die changed after the floorplan, from %.3f x %.3f um" {*}$start_die]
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
