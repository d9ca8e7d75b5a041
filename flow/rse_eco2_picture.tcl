# Picture of the ECO 2 database around the core reset synchronizer, with
# the wiring hidden. The window goes to a file, and make draws the three
# rewired nets over the picture from the routed DEF
# (scripts/eco2_picture_marks.py).
read_db $::env(RSE_ECO2_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(RSE_ECO2_CHANGES) r]
set nets {}
set insts {}
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "rewired"} {
    continue
  }
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} {
    error "eco2 picture: [lindex $fields 1] of the change list is not in the database"
  }
  dict set insts [$inst getName] $inst
  dict set nets [[[$inst findITerm [lindex $fields 2]] getNet] getName] 1
}
close $handle
if {[dict size $nets] == 0} {
  error "eco2 picture: the change list names no rewired pin"
}

# Window of 4 um around the flops
set xs {}
set ys {}
dict for {name inst} $insts {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 4}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 4}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - 2.5}]
set y1 [expr {min([tcl::mathfunc::max {*}$ys] / double($dbu) + 2.5, [[$block getDieArea] yMax] / double($dbu))}]
set resolution 0.008
save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(RSE_ECO2_IMAGE)
set out [open $::env(RSE_ECO2_WINDOW) w]
puts $out [format "%.3f,%.3f,%.3f,%.3f %.3f" $x0 $y0 $x1 $y1 $resolution]
# the flops' outlines, in the image's pixels
dict for {name inst} $insts {
  set box [$inst getBBox]
  puts $out [format "fill none stroke yellow stroke-width 3 rectangle %.1f,%.1f %.1f,%.1f" \
    [expr {([$box xMin] / double($dbu) - $x0) / $resolution}] [expr {($y1 - [$box yMax] / double($dbu)) / $resolution}] \
    [expr {([$box xMax] / double($dbu) - $x0) / $resolution}] [expr {($y1 - [$box yMin] / double($dbu)) / $resolution}]]
}
close $out
puts "eco2: picture $::env(RSE_ECO2_IMAGE) around [dict size $insts] flops with [dict size $nets] rewired nets"
