# M7 feed-point list of rse against the VDD and VSS pins
# Usage: RSE_ROOT=. RSE_ODB=routed.odb RSE_FEED_SITES=rse_feed_sites.txt [RSE_ABSTRACT=out.lef]
#        openroad -exit scripts/check_feed_points.tcl
# With RSE_ABSTRACT the pins come from a LEF abstract written there from the
# database, else from the database itself. Without RSE_ODB they come from
# the abstract already at RSE_ABSTRACT. With RSE_PLANT=copy.txt it only
# writes a copy of the list with one site moved 10 um east.

set check check_feed_points
set failures {}

proc miss {message} {
  lappend ::failures $message
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# Sites: net layer x y segments, in um from the die origin. The flow's list
# has one line a site. The hand-off list has "site" lines, which add the
# square and the current, each followed by its "segment" lines.
proc read_sites {path} {
  set sites {}
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {[regexp {^\s*(VDD|VSS)\s+(M\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)\s*$} $line -> net layer x y segments]} {
      lappend sites [list $net $layer $x $y $segments {} {} {}]
    } elseif {[regexp {^\s*site\s+(VDD|VSS)\s+(M\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([0-9.]+)\s+(\d+)\s+([0-9.]+)\s*$} \
                 $line -> net layer x y size segments current]} {
      lappend sites [list $net $layer $x $y $segments $size $current {}]
    } elseif {[regexp {^\s*segment\s+(VDD|VSS)\s+(M\d+)\s+((?:-?[0-9.]+\s+){4})([0-9.]+)\s*$} $line -> net layer box current]} {
      if {[llength $sites] == 0 || [lindex $sites end 5] eq "" || [lindex $sites end 0] ne $net} {
        error "$path line $number is a segment outside a site of $net"
      }
      set site [lindex $sites end]
      lset site 7 [concat [lindex $site 7] [list [list $net $layer {*}$box $current]]]
      lset sites end $site
    } else {
      error "$path line $number is not a feed site: $line"
    }
  }
  if {[llength $sites] == 0} {
    error "$path lists no feed site"
  }
  return $sites
}

proc plant {path} {
  set output {}
  set done 0
  foreach line [split [string trimright [read_text $::env(RSE_FEED_SITES)] "\n"] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    set field [expr {[lindex $words 0] eq "site" ? 3 : 2}]
    if {!$done && ([lindex $words 0] in {VDD VSS site})} {
      set x [lindex $words $field]
      lset words $field [format %.3f [expr {$x + 10.0}]]
      set line [join $words " "]
      set done 1
      puts "$::check: planted the [lindex $words [expr {$field - 2}]] site at $x [lindex $words [expr {$field + 1}]] um 10 um east in $path"
    }
    lappend output $line
  }
  if {!$done} {
    error "$::env(RSE_FEED_SITES) lists no site to move"
  }
  set handle [open $path w]
  puts $handle [join $output "\n"]
  close $handle
}

# Supply pins from a LEF abstract: net layer left bottom right top, in um.
# The abstract's origin is the die's lower-left corner, as is the list's.
proc abstract_pins {path} {
  set pins {}
  set net ""
  set layer ""
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set net [lindex $words 1]
        set layer ""
      }
      END {
        if {$net ne "" && [lindex $words 1] eq $net} {
          set net ""
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$net in {VDD VSS}} {
          if {![regexp {^\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;\s*$} $line -> left bottom right top]} {
            error "$path line $number is not a plain pin rectangle: $line"
          }
          lappend pins [list $net $layer $left $bottom $right $top]
        }
      }
      POLYGON {
        if {$net in {VDD VSS}} {
          error "$path line $number: supply pin drawn as a polygon"
        }
      }
    }
  }
  return $pins
}

proc database_pins {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list $net_name [[$box getTechLayer] getName] \
          [expr {double([$box xMin] - [$die xMin]) / $dbu}] [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
          [expr {double([$box xMax] - [$die xMin]) / $dbu}] [expr {double([$box yMax] - [$die yMin]) / $dbu}]]
      }
    }
  }
  return $pins
}

proc main {} {
  if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
    plant $::env(RSE_PLANT)
    return
  }
  source $::env(RSE_ROOT)/flow/rse_grid.tcl
  set half [expr {$feed_size / 2.0}]
  set sites [read_sites $::env(RSE_FEED_SITES)]

  if {![info exists ::env(RSE_ODB)] || $::env(RSE_ODB) eq ""} {
    set pins [abstract_pins $::env(RSE_ABSTRACT)]
    puts "$::check: pins read from the abstract $::env(RSE_ABSTRACT) as it is"
  } else {
    if {![file exists $::env(RSE_ODB)]} {
      error "no database at $::env(RSE_ODB)"
    }
    read_db $::env(RSE_ODB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
      error "no block in $::env(RSE_ODB)"
    }
    if {[info exists ::env(RSE_ABSTRACT)] && $::env(RSE_ABSTRACT) ne ""} {
      write_abstract_lef -bloat_factor 0 $::env(RSE_ABSTRACT)
      set pins [abstract_pins $::env(RSE_ABSTRACT)]
      puts "$::check: pins read from the abstract $::env(RSE_ABSTRACT), written from $::env(RSE_ODB)"
    } else {
      set pins [database_pins $block]
      puts "$::check: pins read from the database $::env(RSE_ODB), no abstract"
    }
  }

  # Every pin lies inside a listed site of its own net, on M7
  set tolerance 0.0005
  set found {}
  set counts {VDD 0 VSS 0}
  foreach pin $pins {
    lassign $pin net layer left bottom right top
    dict incr counts $net
    if {$layer ne "M7"} {
      miss [format "%s pin at %.3f %.3f um is on %s, not M7" $net $left $bottom $layer]
    }
    set home ""
    foreach site $sites {
      lassign $site site_net site_layer x y
      if {$site_net eq $net && $site_layer eq $layer &&
          $left >= $x - $half - $tolerance && $right <= $x + $half + $tolerance &&
          $bottom >= $y - $half - $tolerance && $top <= $y + $half + $tolerance} {
        set home "$net $x $y"
        break
      }
    }
    if {$home eq ""} {
      miss [format "%s pin %.3f %.3f to %.3f %.3f um is at no listed site" $net $left $bottom $right $top]
    } else {
      dict incr found $home
    }
  }

  # Every listed site has the pins that the list gives it
  set listed {VDD 0 VSS 0}
  set seen {}
  set currents {VDD 0.0 VSS 0.0}
  foreach site $sites {
    lassign $site net layer x y segments size current segment_list
    if {$size ne ""} {
      if {abs($size - $feed_size) > $tolerance} {
        miss "$net site at $x $y um has a $size um square, not $feed_size um"
      }
      if {[llength $segment_list] != $segments} {
        miss "$net site at $x $y um lists [llength $segment_list] segments, not $segments"
      }
      set sum 0.0
      foreach segment $segment_list {
        lassign $segment segment_net segment_layer left bottom right top segment_current
        set sum [expr {$sum + $segment_current}]
        set match 0
        foreach pin $pins {
          lassign $pin pin_net pin_layer pin_left pin_bottom pin_right pin_top
          if {$pin_net eq $segment_net && $pin_layer eq $segment_layer && abs($pin_left - $left) <= $tolerance &&
              abs($pin_bottom - $bottom) <= $tolerance && abs($pin_right - $right) <= $tolerance &&
              abs($pin_top - $top) <= $tolerance} {
            set match 1
            break
          }
        }
        if {!$match} {
          miss "$net segment $left $bottom $right $top um of the site at $x $y um is no pin of the abstract"
        }
        if {$left < $x - $half - $tolerance || $right > $x + $half + $tolerance ||
            $bottom < $y - $half - $tolerance || $top > $y + $half + $tolerance} {
          miss "$net segment $left $bottom $right $top um lies outside the square of its site at $x $y um"
        }
        if {!($segment_current > 0)} {
          miss "$net segment $left $bottom $right $top um of the site at $x $y um carries no current"
        }
      }
      if {abs($sum - $current) > 0.001 * ($segments + 1)} {
        miss "$net site at $x $y um gives $current mA, its segments $sum mA"
      }
      dict set currents $net [expr {[dict get $currents $net] + $current}]
    }
    dict incr listed $net
    if {[dict exists $seen "$net $x $y"]} {
      miss "$net site at $x $y um is listed twice"
    }
    dict set seen "$net $x $y" 1
    set count [expr {[dict exists $found "$net $x $y"] ? [dict get $found "$net $x $y"] : 0}]
    if {$count == 0} {
      miss "$net site at $x $y um has no pin"
    } elseif {$count != $segments} {
      miss "$net site at $x $y um has $count pins, the list gives $segments"
    }
  }
  foreach net {VDD VSS} {
    set line [format "%s: %s sites %d, pins %d" $::check $net [dict get $listed $net] [dict get $counts $net]]
    if {[dict get $currents $net] > 0} {
      append line [format ", listed current %.1f mA" [dict get $currents $net]]
    }
    puts $line
    if {[dict get $listed $net] == 0 || [dict get $counts $net] == 0} {
      miss "$net has no feed site or no pin"
    }
  }
}

if {[catch {main} message]} {
  puts "$check: FAIL: cannot check: $message"
  exit 1
}
if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
  exit 0
}
foreach failure [lrange $failures 0 29] {
  puts "$check: FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "$check: [llength $failures] misses"
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
