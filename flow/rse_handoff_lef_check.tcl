# LEF abstract of rse as the top reads it: class, outline, pins, feed sites,
# layers and the reserved M7 tracks
# Usage: RSE_ROOT=. RSE_LEF=rse.lef RSE_OUTLINE="width height" RSE_FEED_SITES=list
#        RSE_NETLIST=rse.v tclsh flow/rse_handoff_lef_check.tcl
# With RSE_PLANT=copy.lef it only writes a copy with one fault of each kind.

set check check_abstract
source $::env(RSE_ROOT)/flow/rse_grid.tcl

# Side and layer of each interface
set sides {
  {^ig_evt_} west M4
  {^eg_evt_} east M4
  {^rpt_} south M5
  {^(ahb_|core_clk$|core_rst_n$|fab_clk$|scan_|test_mode$)} north M5
}

proc nm {value} {
  return [expr {round($value * 1000)}]
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# Each fault kind is counted, and the first few of each are printed
proc miss {kind message} {
  dict incr ::misses $kind
  if {[dict get $::misses $kind] <= 5} {
    puts "$::check: FAIL: $kind: $message"
  }
}

# A top wire is 32 nm wide on the reserved centre. Our shape must leave
# 32 nm to its edge, or 72 nm if our shape is wider than 32 nm, since the
# kit counts that as wide metal and obstructions get no minimum spacing.
proc needed_clearance {width} {
  if {$width <= 32} {
    return 48
  }
  return 88
}

# Feed sites as net layer x y, from the flow's list or the hand-off list
proc read_sites {path} {
  set sites {}
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" || [lindex $words 0] eq "segment"} {
      continue
    }
    if {[lindex $words 0] eq "site"} {
      set words [lrange $words 1 end]
    }
    lassign $words net layer x y
    if {$net ni {VDD VSS} || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$path line $number is not a feed site: $line"
    }
    lappend sites [list $net $layer [nm $x] [nm $y]]
  }
  if {[llength $sites] == 0} {
    error "$path lists no feed site"
  }
  return $sites
}

# Port bits of the netlist's top module
proc netlist_ports {path} {
  set text [read_text $path]
  if {![regexp {\mmodule\s+rse\s*\(} $text]} {
    error "$path has no module rse"
  }
  set ports {}
  foreach {-> range name} [regexp -all -line -inline {^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
    if {$range eq ""} {
      lappend ports $name
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
  if {[llength $ports] == 0} {
    error "$path declares no port"
  }
  return $ports
}

proc plant {path} {
  set lines [split [read_text $::env(RSE_LEF)] "\n"]
  set output {}
  set pin ""
  set layer ""
  set planted {}
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      CLASS {
        set line "  CLASS CORE ;"
        dict set planted class 1
      }
      SIZE {
        set width [lindex $words 1]
        set height [lindex $words 3]
        set line "  SIZE [format %.3f [expr {$width + 0.81}]] BY $height ;"
        dict set planted size 1
      }
      PIN {
        set pin [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
        if {[regexp {^ig_evt_data\[0\]$} $pin] && ![dict exists $planted layer]} {
          set line "      LAYER M6 ;"
          dict set planted layer 1
        }
      }
      RECT {
        if {$pin eq {eg_evt_data[0]} && ![dict exists $planted side]} {
          lassign [lrange $words 1 4] left bottom right top
          set line [format "        RECT  0 %s %s %s ;" $bottom [expr {$right - $left}] $top]
          dict set planted side 1
        }
        if {$pin eq "VDD" && ![dict exists $planted supply]} {
          lassign [lrange $words 1 4] left bottom right top
          lappend output $line "    END" "    PORT" "      LAYER M7 ;"
          set line [format "        RECT  %s %.3f %s %.3f ;" $left [expr {$bottom - 10.0}] $right [expr {$top - 10.0}]]
          dict set planted supply 1
        }
      }
      OBS {
        set pin ""
        set centre [expr {[nm $::reserved_track_first] + 30 * [nm $::reserved_track_pitch]}]
        lappend output $line "    LAYER M8 ;" "      RECT  0 0 $width $height ;" "    LAYER M7 ;" \
          [format "      RECT  %s 0 %s %s ;" [um [expr {$centre - 16}]] [um [expr {$centre + 16}]] $height]
        dict set planted above 1
        dict set planted reserved 1
        continue
      }
    }
    lappend output $line
  }
  set kinds {class size layer side supply above reserved}
  foreach kind $kinds {
    if {![dict exists $planted $kind]} {
      error "the abstract has nothing to plant a $kind fault on"
    }
  }
  set handle [open $path w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  puts "$::check: planted one fault of each kind ($kinds) in $path"
}

proc main {} {
  global sides
  foreach name {RSE_LEF RSE_OUTLINE RSE_FEED_SITES RSE_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
    plant $::env(RSE_PLANT)
    return
  }
  lassign [lmap value $::env(RSE_OUTLINE) {nm $value}] outline_width outline_height
  set sites [read_sites $::env(RSE_FEED_SITES)]
  set half [expr {[nm $::feed_size] / 2}]
  set expected_ports [netlist_ports $::env(RSE_NETLIST)]

  set first [nm $::reserved_track_first]
  set pitch [nm $::reserved_track_pitch]
  set width ""
  set height ""
  set last ""
  set macros 0
  set class ""
  set section ""
  set pin ""
  set use ""
  set layer ""
  set counts {pin 0 obstruction 0}
  set layers [dict create]
  set pins [dict create]
  set site_pins [dict create]
  set worst ""
  set number 0
  foreach line [split [read_text $::env(RSE_LEF)] "\n"] {
    incr number
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        incr macros
        if {[lindex $words 1] ne "rse"} {
          miss class "the abstract's macro is [lindex $words 1], not rse"
        }
        continue
      }
      CLASS {
        set class [lrange $words 1 end]
        continue
      }
      ORIGIN {
        if {[nm [lindex $words 1]] != 0 || [nm [lindex $words 2]] != 0} {
          miss size "the origin is [lrange $words 1 2], not 0 0"
        }
        continue
      }
      SIZE {
        set width [nm [lindex $words 1]]
        set height [nm [lindex $words 3]]
        set last [expr {$first + $pitch * int(($width - $first) / $pitch)}]
        continue
      }
      PIN {
        set section pin
        set pin [lindex $words 1]
        set use ""
        dict set pins $pin {}
        continue
      }
      USE {
        if {$section eq "pin"} {
          set use [lindex $words 1]
        }
        continue
      }
      OBS {
        set section obstruction
        set pin ""
        continue
      }
      LAYER {
        set layer [lindex $words 1]
        if {[regexp {^M(\d+)$} $layer -> level] && $level > 7 || [regexp {^V(\d+)$} $layer -> level] && $level > 6} {
          miss above "[string trim "$section $pin"] on $layer at line $number"
        }
        continue
      }
      RECT {
        set coordinates [lrange $words 1 4]
      }
      POLYGON {
        # Judged by its bounding box, which can only overstate it
        set xs {}
        set ys {}
        foreach {x y} [lrange $words 1 end] {
          lappend xs $x
          lappend ys $y
        }
        set coordinates [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      }
      default {
        continue
      }
    }
    if {$width eq ""} {
      error "shape before the SIZE statement at line $number"
    }
    lassign [lmap value $coordinates {nm $value}] left bottom right top

    # Pins: signals on their side and layer, supplies at the feed sites
    if {$section eq "pin"} {
      dict lappend pins $pin [list $layer $left $bottom $right $top]
      if {$pin in {VDD VSS}} {
        set kind [dict get {VDD POWER VSS GROUND} $pin]
        if {$use ne $kind} {
          miss supply "$pin has USE $use, not $kind"
        }
        set home ""
        foreach site $sites {
          lassign $site net site_layer x y
          if {$net eq $pin && $site_layer eq $layer && $left >= $x - $half && $right <= $x + $half &&
              $bottom >= $y - $half && $top <= $y + $half} {
            set home "$net $x $y"
            break
          }
        }
        if {$home eq ""} {
          miss supply "$pin shape on $layer at x [um $left] to [um $right], y [um $bottom] to [um $top] um is at no feed site"
        } else {
          dict incr site_pins $home
        }
      } else {
        set expected ""
        foreach {pattern side side_layer} $sides {
          if {[regexp $pattern $pin]} {
            set expected [list $side $side_layer]
            break
          }
        }
        if {$expected eq ""} {
          miss side "$pin belongs to no interface"
        } else {
          lassign $expected side side_layer
          if {$layer ne $side_layer} {
            miss layer "$pin is on $layer, not $side_layer"
          }
          set edge [dict get [list west [expr {$left == 0}] east [expr {$right == $outline_width}] \
            south [expr {$bottom == 0}] north [expr {$top == $outline_height}]] $side]
          if {!$edge} {
            miss side "$pin at x [um $left] to [um $right], y [um $bottom] to [um $top] um is not on the $side edge"
          }
        }
      }
    } elseif {$section eq "obstruction"} {
      dict incr layers $layer
    }

    # Reserved M7 tracks
    if {$layer ne "M7"} {
      continue
    }
    dict incr counts $section
    set shape_width [expr {min($right - $left, $top - $bottom)}]
    set index [expr {round((($left + $right) / 2.0 - $first) / $pitch)}]
    set distance ""
    foreach step {-1 0 1} {
      set centre [expr {$first + ($index + $step) * $pitch}]
      if {$centre < $first || $centre > $last} {
        continue
      }
      if {$left <= $centre && $right >= $centre} {
        set gap 0
      } else {
        set gap [expr {min(abs($left - $centre), abs($right - $centre))}]
      }
      if {$distance eq "" || $gap < $distance} {
        set distance $gap
        set nearest $centre
      }
    }
    if {$distance eq ""} {
      continue
    }
    set margin [expr {$distance - [needed_clearance $shape_width]}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $distance $shape_width $nearest $section $left $bottom $right $top]
    }
    if {$margin < 0} {
      miss reserved "$section on M7 at x [um $left] to [um $right], y [um $bottom] to [um $top] um,\
        [um $distance] um from the reserved centre at [um $nearest] um"
    }
  }

  # Macro, class and outline
  if {$macros != 1} {
    miss class "the abstract holds $macros macros"
  }
  if {$class ne "BLOCK"} {
    miss class "CLASS is '$class', not BLOCK"
  }
  if {$width eq ""} {
    error "no SIZE statement in $::env(RSE_LEF)"
  }
  if {$width != $outline_width || $height != $outline_height} {
    miss size "SIZE [um $width] by [um $height] um is not the frozen outline [um $outline_width] by [um $outline_height] um"
  }
  puts "$::check: CLASS $class, SIZE [um $width] by [um $height] um"

  # Every port has a pin with shapes, and every feed site has its pins
  set missing 0
  foreach port $expected_ports {
    if {![dict exists $pins $port] || [llength [dict get $pins $port]] == 0} {
      miss side "port $port has no pin shape"
    }
  }
  foreach name [dict keys $pins] {
    if {$name ni $expected_ports && $name ni {VDD VSS}} {
      miss side "pin $name is no port of the netlist"
    }
  }
  foreach site $sites {
    lassign $site net layer x y
    if {![dict exists $site_pins "$net $x $y"]} {
      miss supply "the $net feed site at [um $x] [um $y] um has no pin"
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $pins $net]} {
      miss supply "no $net pin"
    }
  }
  puts "$::check: signal pins [expr {[dict size $pins] - 2}] of [llength $expected_ports] ports, feed sites [llength $sites],\
    supply shapes [expr {[llength [dict get $pins VDD]] + [llength [dict get $pins VSS]]}]"

  # Reserved tracks
  set tracks [expr {($last - $first) / $pitch + 1}]
  puts "$::check: reserved tracks $tracks, M7 pin shapes [dict get $counts pin], M7 obstructions [dict get $counts obstruction]"
  if {[dict get $counts pin] + [dict get $counts obstruction] == 0} {
    error "the abstract has no M7 shape, so it cannot be this block's"
  }
  lassign $worst margin distance shape_width nearest section left bottom right top
  puts "$::check: closest M7 shape: $section [um $shape_width] um wide at x [um $left] to [um $right] um,\
    [um $distance] um from the reserved centre at [um $nearest] um"

  # The top needs routing layers only, since it never routes inside the
  # block below M7. Implant and Vt shapes would only add to the file.
  puts "$::check: obstructions by layer $layers"
  foreach name [dict keys $layers] {
    if {![regexp {^M[1-7]$} $name]} {
      miss above "obstructions on $name, which is not a routing layer of the block"
    }
  }
}

set misses [dict create]
if {[catch {main} message]} {
  puts "$check: FAIL: cannot check: $message"
  exit 1
}
if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
  exit 0
}
if {[dict size $misses] > 0} {
  puts "$check: faults by kind $misses"
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
