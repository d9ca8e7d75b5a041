# No SLVT cell in the synthesized rse netlist
# Usage: RSE_NETLIST=1_2_yosys.v tclsh scripts/check_synth_slvt.tcl
# With RSE_PLANT=copy.v it only writes a copy with one LVT cell renamed to
# its SLVT twin.

set check check_synth_slvt

proc plant {text path} {
  if {![regexp -line {^\s*(\S+_ASAP7_75t_)L\s+(\S+)\s*\(} $text -> stem instance]} {
    error "no LVT cell to rename"
  }
  regsub -line {^(\s*\S+_ASAP7_75t_)L(\s+\S+\s*\()} $text {\1SL\2} planted
  set handle [open $path w]
  puts -nonewline $handle $planted
  close $handle
  puts "$::check: planted $instance renamed from ${stem}L to ${stem}SL in $path"
}

proc main {} {
  set path $::env(RSE_NETLIST)
  if {![file isfile $path]} {
    error "no netlist at $path"
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*module\s+rse\M} $text]} {
    error "no module rse in $path"
  }
  if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
    plant $text $::env(RSE_PLANT)
    return
  }

  # Standard-cell instances by threshold voltage
  set counts {L 0 SL 0 R 0}
  set slvt {}
  foreach {line cell suffix instance} [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_(L|SL|R))\s+(\S+)\s*\(} $text] {
    dict incr counts $suffix
    if {$suffix eq "SL"} {
      lappend slvt "$instance ($cell)"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "no ASAP7 standard cell in $path"
  }
  puts [format "%s: %s: cells %d (LVT %d, SLVT %d, RVT %d)" $::check $path $total \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
  return $slvt
}

if {[catch {main} slvt]} {
  puts "$check: FAIL: cannot check: $slvt"
  exit 1
}
if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
  exit 0
}
foreach cell [lrange $slvt 0 9] {
  puts "$check: FAIL: SLVT cell $cell"
}
if {[llength $slvt] > 0} {
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
