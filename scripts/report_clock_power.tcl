# Clock tree power by part, from sign-off's power table and TT parasitics
set signoff $::env(RSE_SIGNOFF)
foreach pattern {asap7sc7p5t_*_LVT_TT_*.lib* asap7sc7p5t_*_SLVT_TT_*.lib* fakeregfile_*.lib} {
  foreach path [lsort [glob $::env(RSE_PLATFORM)/lib/NLDM/$pattern]] {
    read_liberty $path
  }
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set handle [open $signoff/power/instances.tsv]
gets $handle
set power {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching
  dict set power $name [list $internal $switching]
}
close $handle
if {[dict size $power] == 0} {
  error "no instance in $signoff/power/instances.tsv"
}

proc part_add {part count flops pin wire powers} {
  lassign $powers internal switching
  foreach {key value} [list count $count flops $flops pin $pin wire $wire internal $internal switching $switching] {
    dict set ::parts $part $key [expr {([dict exists $::parts $part $key] ? [dict get $::parts $part $key] : 0) + $value}]
  }
}

set ::parts {}
set scene [sta::cmd_scene]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set flops 0
  set buffers 0
  set macros 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$master isBlock]} {
      incr macros
    } elseif {[$master isSequential]} {
      incr flops
    } else {
      set loaded 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loaded 1
        }
      }
      if {$loaded} {
        incr buffers
      } else {
        part_add "dummy load" 1 0 0 0 [dict get $power [string map {\\ {}} [$inst getName]]]
      }
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    set part "clock gate"
  } elseif {$macros > 0} {
    set part "macro buffer"
  } elseif {$flops > 0 && $buffers == 0} {
    set part "leaf buffer"
  } elseif {$flops == 0} {
    set part "trunk buffer"
  } else {
    set part "mixed buffer"
  }
  set sta_net [sta::find_net [$net getName]]
  part_add "$part $master" 1 $flops [expr {1e15 * [$sta_net pin_capacitance $scene max]}] \
    [expr {1e15 * [$sta_net wire_capacitance $scene max]}] [dict get $power [string map {\\ {}} [$driver getName]]]
}

set total 0.0
puts [format "clock power: %-34s %6s %6s %9s %9s %9s %9s" part cells flops "pin fF" "wire fF" "int mW" "sw mW"]
foreach part [lsort [dict keys $::parts]] {
  set figures [dict get $::parts $part]
  puts [format "clock power: %-34s %6d %6d %9.1f %9.1f %9.3f %9.3f" $part [dict get $figures count] \
    [dict get $figures flops] [dict get $figures pin] [dict get $figures wire] \
    [expr {1e3 * [dict get $figures internal]}] [expr {1e3 * [dict get $figures switching]}]]
  set total [expr {$total + [dict get $figures internal] + [dict get $figures switching]}]
}
puts [format "clock power: total %.3f mW" [expr {1e3 * $total}]]
