#!/usr/bin/env tclsh
# Reduced ASAP7 stack: M1 to M7 only. Usage: tclsh scripts/make_kit.tcl KIT_DIR

if {[llength $argv] != 1} {
  puts stderr "usage: make_kit.tcl KIT_DIR"
  exit 2
}
set kit [file normalize [lindex $argv 0]]
set source_platform $env(FLOW_HOME)/platforms/asap7
set platform $kit/asap7

set removed_layers {V7 M8 V8 M9 V9 Pad}
set removed_gds_layers {75 80 85 90 95}

proc fail {message} {
  puts stderr "make_kit: FAIL: $message"
  exit 1
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc names_a_removed_layer {text} {
  foreach layer $::removed_layers {
    if {[regexp "(^|\[^A-Za-z0-9_\])$layer\(\[^A-Za-z0-9_\]|$)" $text]} {
      return $layer
    }
  }
  return ""
}

# Platform copy
# The OpenLane configuration is not used by this flow and is left out.
file delete -force $platform
file mkdir $kit
file copy $source_platform $platform
file delete -force $platform/openlane

# Technology LEF
# Whole LAYER, VIA and VIARULE blocks are dropped when they are a removed
# layer or draw on one. Every other line is kept byte for byte, so no rule
# can be loosened.
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set kept_lines {}
set dropped_blocks {}
set block_lines {}
set block_name ""
foreach line [split [read_text $tech_lef] "\n"] {
  if {$block_name eq ""} {
    if {[regexp {^(LAYER|VIA|VIARULE|NONDEFAULTRULE)\s+(\S+)[^;]*$} $line -> kind name]} {
      set block_name $name
      set block_kind $kind
      set block_lines [list $line]
    } else {
      lappend kept_lines $line
    }
    continue
  }
  lappend block_lines $line
  if {[regexp "^\\s*END\\s+$block_name\\s*$" $line]} {
    set body [join $block_lines "\n"]
    set drop 0
    if {$block_kind eq "LAYER" && $block_name in $removed_layers} {
      set drop 1
    }
    foreach layer $removed_layers {
      if {[regexp "\\mLAYER\\s+$layer\\s*;" $body]} {
        set drop 1
      }
    }
    if {$drop} {
      lappend dropped_blocks "$block_kind $block_name"
    } else {
      lappend kept_lines {*}$block_lines
    }
    set block_name ""
  }
}
if {$block_name ne ""} {
  fail "unterminated block $block_name in $tech_lef"
}
write_text $tech_lef [join $kept_lines "\n"]
puts "make_kit: technology LEF, dropped [llength $dropped_blocks] blocks: [join $dropped_blocks {, }]"

# Tracks and RC
set tracks $platform/openRoad/make_tracks.tcl
set kept_lines {}
foreach line [split [read_text $tracks] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
    continue
  }
  lappend kept_lines $line
}
write_text $tracks [join $kept_lines "\n"]

set rc $platform/setRC.tcl
set kept_lines {}
foreach line [split [read_text $rc] "\n"] {
  if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $removed_layers} {
    continue
  }
  lappend kept_lines $line
}
write_text $rc [join $kept_lines "\n"]

# Routing layers
set config $platform/config.mk
set text [read_text $config]
if {![regexp {MAX_ROUTING_LAYER\s+\?=\s+M7\M} $text]} {
  fail "config.mk does not stop routing at M7"
}

# KLayout technology: LEF/DEF layer map and connectivity
set lyt $platform/KLayout/asap7.lyt
set text [read_text $lyt]
foreach layer $removed_layers {
  regsub -all "'$layer\(\\.\[A-Z\]+)? : \[0-9\]+/\[0-9\]+';?" $text "" text
  regsub -all "\\s*<connection>\[^<\]*\\m$layer\\M\[^<\]*</connection>" $text "" text
  regsub -all "\\s*<symbols>$layer=\[^<\]*</symbols>" $text "" text
}
regsub -all {';\)} $text "')" text
write_text $lyt $text

# KLayout layer properties
set lyp $platform/KLayout/asap7.lyp
set text [read_text $lyp]
foreach number $removed_gds_layers {
  regsub -all "\\s*<properties>(?:(?!</properties>).)*?<source>$number/\[0-9\]+@1</source>\\s*</properties>" $text "" text
}
write_text $lyp $text

# Checks
# Every file that the flow reads for layers must be free of the removed ones.
set checked [list $tech_lef $tracks $rc $lyt $lyp \
  {*}[glob $platform/openRoad/pdn/*] {*}[glob $platform/lef/*.lef]]
foreach path $checked {
  set text [read_text $path]
  if {[file extension $path] eq ".lyp"} {
    foreach number $removed_gds_layers {
      if {[regexp "<source>$number/" $text]} {
        fail "GDS layer $number survives in $path"
      }
    }
    continue
  }
  foreach line [split $text "\n"] {
    regsub {#.*$} $line "" code
    set layer [names_a_removed_layer $code]
    if {$layer ne ""} {
      fail "$layer survives in $path: [string trim $line]"
    }
  }
}

# Rules: the reduced LEF must be the original with whole blocks taken out.
set original [split [read_text $source_platform/lef/asap7_tech_1x_201209.lef] "\n"]
set reduced [split [read_text $tech_lef] "\n"]
set position 0
foreach line $reduced {
  while {$position < [llength $original] && [lindex $original $position] ne $line} {
    incr position
  }
  if {$position >= [llength $original]} {
    fail "reduced LEF line not in the original, in order: $line"
  }
  incr position
}

# Layer stack as OpenROAD reads it
set probe $kit/probe_layers.tcl
write_text $probe [string map [list @LEF@ $tech_lef] {
read_lef @LEF@
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  puts "LAYER [$layer getName] [$layer getType]"
}
foreach via [$tech getVias] {
  puts "VIA [$via getName]"
}
foreach rule [$tech getViaGenerateRules] {
  puts "VIARULE [$rule getName]"
}
exit
}]
if {[catch {exec openroad -no_init -no_splash -exit -threads 1 $probe 2>@1} stack]} {
  fail "OpenROAD could not read the reduced LEF: $stack"
}
set routing {}
foreach line [split $stack "\n"] {
  if {[regexp {^(LAYER|VIA|VIARULE) (\S+)} $line -> kind name]} {
    if {[names_a_removed_layer $name] ne ""} {
      fail "OpenROAD sees $kind $name in the reduced LEF"
    }
    if {$kind eq "LAYER" && [lindex $line 2] eq "ROUTING"} {
      lappend routing $name
    }
  }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "routing layers are $routing, expected M1 to M7"
}
file delete $probe

puts "make_kit: $platform, routing layers $routing"
