# SLVT share of the placed standard cells of an rse database, any stage
# Usage: RSE_ODB=stage.odb openroad -exit scripts/check_slvt_share.tcl
# With RSE_PLANT=copy.odb it only writes a copy with a third of the LVT
# cells swapped to SLVT.

set check check_slvt_share
set limit 32.0
set failures {}

proc miss {message} {
  lappend ::failures $message
}

# The last word of an ASAP7 cell name is its threshold voltage
proc flavour {name} {
  if {![regexp {^.+_ASAP7_75t_(L|SL|R|SRAM)$} $name -> suffix]} {
    return ""
  }
  return [dict get {L LVT SL SLVT R RVT SRAM SRAM} $suffix]
}

proc plant {block path} {
  set db [ord::get_db]
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [flavour [$master getName]] ne "LVT"} {
      continue
    }
    if {[incr index] % 3 != 0} {
      continue
    }
    set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  write_db $path
  puts "$::check: planted $swapped LVT cells swapped to SLVT in $path"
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

  # Standard cells by flavour. Fill and decap (class CORE SPACER) and taps
  # (CORE WELLTAP) are counted apart, because they carry no logic.
  set counts {LVT 0 SLVT 0 RVT 0 SRAM 0}
  set areas {LVT 0.0 SLVT 0.0 RVT 0.0 SRAM 0.0}
  set apart {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
      dict incr apart $type
      continue
    }
    if {![string match CORE* $type]} {
      miss "[$inst getName] is a $type cell, which this check does not classify"
      continue
    }
    set vt [flavour [$master getName]]
    if {$vt eq ""} {
      miss "cannot tell the threshold voltage of [$master getName]"
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    dict incr counts $vt
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "no standard cells in $::env(RSE_ODB)"
  }
  set total_area [tcl::mathop::+ {*}[dict values $areas]]
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  set area_share [expr {100.0 * [dict get $areas SLVT] / $total_area}]

  puts [format "%s: cells %d (LVT %d, SLVT %d, RVT %d, SRAM %d), %d not placed" $::check $total \
    [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT] [dict get $counts SRAM] $unplaced]
  puts [format "%s: counted apart: fill and decap %d, taps %d" $::check \
    [expr {[dict exists $apart CORE_SPACER] ? [dict get $apart CORE_SPACER] : 0}] \
    [expr {[dict exists $apart CORE_WELLTAP] ? [dict get $apart CORE_WELLTAP] : 0}]]
  puts [format "%s: SLVT share of cells %.2f%% (limit %.0f%%), of cell area %.2f%%" $::check $share $::limit $area_share]
  if {$share > $::limit} {
    miss [format "SLVT is %.2f%% of the cells, over %.0f%%" $share $::limit]
  }
}

if {[catch {main} message]} {
  puts "$check: FAIL: cannot check: $message"
  exit 1
}
if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
  exit 0
}
foreach failure [lrange $failures 0 19] {
  puts "$check: FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
