# Targets of rse that neither the sign-off command nor another check_* script
# measures: scan chains, clock gating and the macro count
# Usage: RSE_ODB=stitched.odb openroad -exit scripts/check_targets.tcl
# With RSE_PLANT=copy.odb it only writes a copy with scan_out[0] cut off
# its chain.

set check check_targets
set chains 8
set macros {fakeregfile_128x64 16 fakeregfile_64x64 4}
set failures {}

proc miss {message} {
  lappend ::failures $message
}

proc kind {inst} {
  set name [[$inst getMaster] getName]
  foreach {pattern kind} {^SDF scan ^(BUF|HB) buffer ^INV inverter ^ICG gate} {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return other
}

# The clock port that drives a net, through buffers, inverters and gates
proc clock_source {net} {
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set id [$net getId]
    if {[info exists ::sources($id)]} {
      return $::sources($id)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set source "undriven"
      break
    }
    set inst [$driver getInst]
    switch [kind $inst] {
      buffer - inverter {
        set net [[$inst findITerm A] getNet]
      }
      gate {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        set source "[[$inst getMaster] getName] output"
        break
      }
    }
    if {$net eq "NULL"} {
      set source "an open input"
      break
    }
  }
  if {![info exists source]} {
    set source "a path over 64 cells deep"
  }
  set ::sources([$start getId]) $source
  return $source
}

# Where a scan net leads: the scan inputs and scan outputs reached through
# buffers and inverters. Functional ports on the way are not chain ends.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [kind $inst] {
        scan {
          if {$pin eq "SI"} {
            lappend found [list flop $inst]
          }
        }
        buffer - inverter {
          set next [[$inst findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend nets $next
          }
        }
      }
    }
  }
  return $found
}

proc trace_chain {block index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return [list 0 {} "scan_in\[$index\] is missing"]
  }
  set net [$input getNet]
  set length 0
  set clocks {}
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      return [list $length $clocks "it stops after $length flops"]
    }
    if {[llength $sinks] > 1} {
      return [list $length $clocks "it forks after $length flops"]
    }
    lassign [lindex $sinks 0] type target
    if {$type eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        return [list $length $clocks "it ends on $target"]
      }
      return [list $length $clocks ""]
    }
    if {[incr length] > $::scan_flops} {
      return [list $length $clocks "it loops"]
    }
    dict set clocks [clock_source [[$target findITerm CLK] getNet]] 1
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $length $clocks "[$target getName] has no scan output"]
    }
  }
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
    set port [$block findBTerm "scan_out\[0\]"]
    if {$port eq "NULL"} {
      error "no port scan_out\[0\]"
    }
    $port disconnect
    $port connect [odb::dbNet_create $block planted_open_scan_out]
    write_db $::env(RSE_PLANT)
    puts "$::check: planted scan_out\[0\] on a net of its own in $::env(RSE_PLANT)"
    return
  }

  # Cells
  set ::scan_flops 0
  set gates 0
  set placed 0
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr found [$master getName]
      continue
    }
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr placed
    }
    switch [kind $inst] {
      scan {
        incr ::scan_flops
      }
      gate {
        incr gates
      }
    }
  }
  puts "$::check: standard cells $placed (no taps, fill or decap), scan flops $::scan_flops, clock gates $gates"
  if {$gates == 0} {
    miss "no clock gate, so the design has no clock gating"
  }
  set counts {}
  dict for {name count} $::macros {
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    lappend counts "$name $have"
    if {$have != $count} {
      miss "$have $name macros, not $count"
    }
  }
  puts "$::check: macros [join $counts {, }]"

  # Scan chains: scan_in[k] to scan_out[k], one clock each, one on fab_clk
  set chained 0
  set fabric_only 0
  for {set index 0} {$index < $::chains} {incr index} {
    lassign [trace_chain $block $index] length clocks problem
    incr chained $length
    set clock_list [lsort [dict keys $clocks]]
    puts "$::check: chain $index: $length flops on [expr {[llength $clock_list] ? [join $clock_list {, }] : {no clock}}]"
    if {$problem ne ""} {
      miss "chain $index is broken: $problem"
    }
    if {[llength $clock_list] > 1} {
      miss "chain $index mixes [join $clock_list { and }]"
    }
    if {$clock_list eq "fab_clk" && $length > 0} {
      incr fabric_only
    }
    foreach clock $clock_list {
      if {$clock ni {core_clk fab_clk}} {
        miss "chain $index has a flop clocked from $clock"
      }
    }
  }
  puts "$::check: chains $::chains, flops on them $chained of $::scan_flops, on fab_clk alone $fabric_only"
  if {$chained != $::scan_flops} {
    miss "[expr {$::scan_flops - $chained}] scan flops are on no chain"
  }
  if {$fabric_only == 0} {
    miss "no chain is on fab_clk alone"
  }
}

if {[catch {main} message]} {
  puts "$check: FAIL: cannot check: $message"
  exit 1
}
if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
  exit 0
}
foreach failure $failures {
  puts "$check: FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
