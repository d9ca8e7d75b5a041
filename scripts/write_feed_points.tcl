# Hand-off feed-point list of rse: each site with its strap segments and the
# current that sign-off's static IR run draws through them
# Usage: RSE_ROOT=. RSE_FEED_SITES=rse_feed_sites.txt RSE_LEF=rse.lef RSE_ODB=6_final.odb
#        RSE_IR=signoff_out RSE_OUT=list tclsh scripts/write_feed_points.tcl

source $::env(RSE_ROOT)/flow/rse_grid.tcl

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc nm {value} {
  return [expr {round($value * 1000)}]
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# The IR run must have read this database, or its currents belong to another
proc same_file {first second} {
  if {[file size $first] != [file size $second]} {
    return 0
  }
  set a [open $first rb]
  set b [open $second rb]
  set same 1
  while {$same} {
    set block_a [read $a 1048576]
    set block_b [read $b 1048576]
    if {$block_a ne $block_b} {
      set same 0
    }
    if {[string length $block_a] == 0} {
      break
    }
  }
  close $a
  close $b
  return $same
}

set ir $::env(RSE_IR)
if {![same_file $ir/layout/final.odb $::env(RSE_ODB)]} {
  error "the IR run in $ir did not read $::env(RSE_ODB)"
}
set report [read_text $ir/report.json]
foreach name {power_mw ir_drop_pct} {
  set pattern [format {"%s"\s*:\s*\{\s*"value"\s*:\s*([0-9.eE+-]+)} $name]
  if {![regexp $pattern $report -> value]} {
    error "$ir/report.json has no figure $name"
  }
  set figure($name) $value
}

# Sites from the flow's list
set sites {}
foreach line [split [read_text $::env(RSE_FEED_SITES)] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(VDD|VSS)\s+(M\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)\s*$} $line -> net layer x y count]} {
    error "$::env(RSE_FEED_SITES): not a feed site: $line"
  }
  lappend sites [list $net $layer [nm $x] [nm $y] $count]
}

# Strap segments: the supply pin shapes of the abstract
set segments {VDD {} VSS {}}
set net ""
set layer ""
foreach line [split [read_text $::env(RSE_LEF)] "\n"] {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set net [lindex $words 1]
    }
    OBS {
      set net ""
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$net in {VDD VSS}} {
        dict lappend segments $net [list $layer {*}[lmap value [lrange $words 1 4] {nm $value}]]
      }
    }
  }
}

# Current through each segment: the sum over the solver's resistors that
# join a node on the segment to a node off every segment. Nodes on a
# segment are held at the supply, so no current flows between them.
set half [expr {[nm $feed_size] / 2}]
foreach net {VDD VSS} {
  set by_centre [dict create]
  set index 0
  foreach segment [dict get $segments $net] {
    lassign $segment layer left bottom right top
    dict lappend by_centre [list $layer [expr {($left + $right) / 2}]] [list $index $bottom $top]
    set current($net,$index) 0.0
    incr index
  }
  set handle [open $ir/ir/$net.current.csv r]
  gets $handle header
  if {![string match "Node0 Layer,*Current" $header]} {
    error "$ir/ir/$net.current.csv does not begin with the solver's header"
  }
  set rows 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      error "$ir/ir/$net.current.csv: not a resistor: $line"
    }
    incr rows
    set ends {}
    foreach {layer x y} [lrange $fields 0 5] {
      set found ""
      set key [list $layer [nm $x]]
      if {[dict exists $by_centre $key]} {
        set y_nm [nm $y]
        foreach candidate [dict get $by_centre $key] {
          lassign $candidate index bottom top
          if {$y_nm >= $bottom && $y_nm <= $top} {
            set found $index
            break
          }
        }
      }
      lappend ends $found
    }
    lassign $ends first second
    if {($first eq "") != ($second eq "")} {
      set index [expr {$first eq "" ? $second : $first}]
      set current($net,$index) [expr {$current($net,$index) + abs([lindex $fields 6])}]
    }
  }
  close $handle
  if {$rows == 0} {
    error "$ir/ir/$net.current.csv holds no resistor"
  }
}

# Sites with their segments
set lines {}
set totals {VDD 0.0 VSS 0.0}
set worst {VDD {0.0 ""} VSS {0.0 ""}}
foreach site $sites {
  lassign $site net layer x y count
  set own {}
  set index 0
  foreach segment [dict get $segments $net] {
    lassign $segment segment_layer left bottom right top
    if {$segment_layer eq $layer && $left >= $x - $half && $right <= $x + $half && $bottom >= $y - $half && $top <= $y + $half} {
      lappend own [list $index {*}$segment]
    }
    incr index
  }
  if {[llength $own] != $count} {
    error "$net site at [um $x] [um $y] um has [llength $own] pin shapes, the flow's list gives $count"
  }
  set site_current 0.0
  set segment_lines {}
  foreach segment $own {
    lassign $segment index segment_layer left bottom right top
    set milliamps [expr {1e3 * $current($net,$index)}]
    set site_current [expr {$site_current + $milliamps}]
    lappend segment_lines [format "segment %s %s %s %s %s %s %.3f" $net $segment_layer \
      [um $left] [um $bottom] [um $right] [um $top] $milliamps]
  }
  lappend lines [format "site %s %s %s %s %.3f %d %.3f" $net $layer [um $x] [um $y] $feed_size $count $site_current] \
    {*}$segment_lines
  dict set totals $net [expr {[dict get $totals $net] + $site_current}]
  if {$site_current > [lindex [dict get $worst $net] 0]} {
    dict set worst $net [list $site_current "[um $x] [um $y]"]
  }
}

# Every segment's current is counted at exactly one site
foreach net {VDD VSS} {
  set expected [expr {$figure(power_mw) / 0.70}]
  set total [dict get $totals $net]
  puts [format "write_feed_points: %s %.1f mA over its sites, %.1f mA at %.2f mW and 0.70 V, worst site %s um %.2f mA" \
    $net $total $expected $figure(power_mw) [lindex [dict get $worst $net] 1] [lindex [dict get $worst $net] 0]]
  if {abs($total - $expected) > 0.01 * $expected} {
    error "$net site currents add up to [format %.1f $total] mA, not the run's [format %.1f $expected] mA"
  }
}

set header [list \
  "# rse feed points on M7" \
  "# Generated by scripts/write_feed_points.tcl from the routed database's feed-site list and" \
  "# supply pins and from sign-off's static IR run on the same database. Do not edit." \
  [format "# Lengths in um from the die origin, currents in mA at the workload's %.1f mW and 0.70 V." $figure(power_mw)] \
  "# The power of the register files rests on their typical-only views, so the currents are estimates." \
  "#" \
  "# site NET LAYER X Y SQUARE SEGMENTS CURRENT" \
  "# segment NET LAYER LEFT BOTTOM RIGHT TOP CURRENT"]
set handle [open $::env(RSE_OUT) w]
puts $handle [join [concat $header $lines] "\n"]
close $handle
puts "write_feed_points: [llength $sites] sites written to $::env(RSE_OUT)"
