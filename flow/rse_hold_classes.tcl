# Hold endpoints by class at the fast corner
# Sourced after the tree with parasitics estimated. Each endpoint below
# the repair margin is counted once, by its worst path, in slack bands.
proc hold_class {path_end} {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end_iterm [sta::sta_to_db_pin $end_pin]
  set start_iterm [sta::sta_to_db_pin $start_pin]
  if {$end_iterm eq "NULL" || $start_iterm eq "NULL"} {
    return port
  }
  set end_inst [$end_iterm getInst]
  set start_inst [$start_iterm getInst]
  if {[[$end_inst getMaster] isBlock] || [[$start_inst getMaster] isBlock]} {
    return "register file"
  }
  if {[[$end_iterm getMTerm] getName] ne "SI"} {
    return functional
  }
  if {![string match SDFH* [[$start_inst getMaster] getName]]} {
    return "scan port"
  }
  if {[[$end_inst findITerm CLK] getNet] eq [[$start_inst findITerm CLK] getNet]} {
    return "scan link, one leaf"
  }
  return "scan link, across leaves"
}

proc hold_classes {label margin} {
  set bands {-30 -15 0 5 10 15 20}
  set counts {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path_end slack]
    set band [lindex $bands end]
    foreach limit $bands {
      if {$slack < $limit} {
        set band $limit
        break
      }
    }
    dict incr counts [list [hold_class $path_end] $band]
  }
  set classes [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
  puts [format "%s: hold endpoints at FF below %s ps, by slack band (ps)" $label $margin]
  puts [format "%s: %-26s %6s %6s %6s %6s %6s %6s %6s %6s" $label class "<-30" "-30" "-15" "0-5" "5-10" "10-15" "15-20" total]
  foreach class $classes {
    set row {}
    set total 0
    foreach limit $bands {
      set count [expr {[dict exists $counts [list $class $limit]] ? [dict get $counts [list $class $limit]] : 0}]
      lappend row $count
      incr total $count
    }
    puts [format "%s: %-26s %6d %6d %6d %6d %6d %6d %6d %6d" $label $class {*}$row $total]
  }
}
