# Outline from the synthesized area
source $::env(RSE_FLOW)/lib.tcl

set db [ord::get_db]
set synthesized 0.0
set scanned 0.0
set macros 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    continue
  }
  set synthesized [expr {$synthesized + $area}]

  # Flops are counted at the size of the scan flop that replaces them
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
    set area [expr {[flow_um [$scan_master getWidth]] * [flow_um [$scan_master getHeight]]}]
  }
  set scanned [expr {$scanned + $area}]
}

# The die is 0.81 N by 0.54 N um, so it is exactly 1.5:1 and both sides
# are whole sites (0.054 um) and whole row pairs (0.54 um). The core sits
# 1.08 um inside it east and west, and 2.16 um north and south, so that its
# south edge is on the M4 track pitch (0.048 um) and the FIFO macros that
# stand on it have their pins on tracks.
set utilization $::env(RSE_UTILIZATION)
set margin_x 1.08
set margin_y 2.16
set needed [expr {($scanned + $macros) / $utilization}]
set steps 1
while {([expr {0.81 * $steps}] - 2 * $margin_x) * ([expr {0.54 * $steps}] - 2 * $margin_y) < $needed} {
  incr steps
}
set width [expr {0.81 * $steps}]
set height [expr {0.54 * $steps}]

if {[info exists ::env(RSE_OUTLINE)] && $::env(RSE_OUTLINE) ne ""} {
  lassign $::env(RSE_OUTLINE) width height
  puts "outline: frozen at $width x $height um"
}

set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
puts [format "outline: synthesized cells %.1f um2, with scan flops %.1f um2, macros %.1f um2" \
  $synthesized $scanned $macros]
puts [format "outline: core needed (%.1f + %.1f) / %.2f = %.1f um2" $scanned $macros $utilization $needed]
puts [format "outline: die %.3f x %.3f um (N = %d), core %.3f x %.3f um = %.1f um2, utilization %.1f%%" \
  $width $height $steps [expr {$width - 2 * $margin_x}] [expr {$height - 2 * $margin_y}] $core_area \
  [expr {100.0 * ($scanned + $macros) / $core_area}]]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
