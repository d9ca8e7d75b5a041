# Picture of the ECO 1 database: power grid and signal wiring hidden, and
# every instance that the ECO stage added or resized (its change list)
# marked. The cells are a pixel or two wide at this scale, so the script
# also writes a circle for each, in the image's pixels, which make draws
# over the picture (ImageMagick).
read_db $::env(RSE_ECO1_ODB)
set handle [open $::env(RSE_ECO1_CHANGES) r]
set marked 0
set resolution 0.2
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set circles {}
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ni {added resized}} {
    continue
  }
  set name [lindex $fields 1]
  # the database keeps the DEF's escapes in names with brackets
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst == "NULL"} {
    error "eco1 picture: $name of the change list is not in the database"
  }
  gui::select Inst [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]] "" "" true 0
  set box [$inst getBBox]
  set px [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x0) / $resolution}]
  set py [expr {($y1 - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / $resolution}]
  lappend circles [format "circle %.1f,%.1f %.1f,%.1f" $px $py [expr {$px + 4}] $py]
  incr marked
}
close $handle
if {$marked == 0} {
  error "eco1 picture: the change list names no added or resized instance"
}
set image $::env(RSE_ECO1_IMAGE)
save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $image
set handle [open $::env(RSE_ECO1_MARKS) w]
puts $handle [join $circles \n]
close $handle
puts "eco1: picture $image, $marked instances marked"
