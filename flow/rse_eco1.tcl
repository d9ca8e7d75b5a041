# ECO 1 on the routed release 1.1 database, first step: the fan-in cones of
# the changed compare points from the patched netlist, three new registers on
# their own clock leaves and scan chains, and their placement. The changed
# nets lose their wiring and are listed for the routing step.
source $::env(RSE_ROOT)/flow/rse_eco1_lib.tcl
set input $::env(RSE_ECO1_INPUT)
set spef $::env(RSE_ECO1_SPEF)
set work $::env(RSE_ECO1_WORK)
set changes_file $::env(RSE_ECO1_CHANGES)
source $::env(RSE_ECO1_PATCH)

read_db $input
set block [ord::get_db_block]
# The start database's port order, which the final database keeps
# (scripts/eco_route_def.py pins)
set out [open $work/eco1_port_order.txt w]
puts $out [join [lmap bterm [$block getBTerms] {$bterm getName}] \n]
close $out
eco1_read_timing
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
flow_report_corners "eco1 start"

# Nets of hold-critical frozen paths: every net on a path whose hold slack at
# FF is below 10 ps in release 1.1's timing. The routing rounds never
# release them, since such a net routed again can come out shorter and take
# its path's hold margin with it (an earlier attempt lost up to 4.8 ps so,
# and its delay cells could not be routed).
set hold_nets {}
set hold_ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 10]
foreach end $hold_ends {
  foreach pin [[$end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
      dict set hold_nets [[$iterm getNet] getName] 1
    }
  }
}
set out [open $work/eco1_hold_nets.txt w]
puts $out [join [lsort [dict keys $hold_nets]] \n]
close $out
puts "eco1: [dict size $hold_nets] nets on [llength $hold_ends] paths below 10 ps of hold at FF are never released"

# Change log: one line per instance added, removed or resized
set changes {}
proc eco1_log {kind name master reason} {
  lappend ::changes [list $kind $name $master $reason]
}

# Nets whose pins change lose their wiring later
set touched {}
proc eco1_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# The database keeps the brackets of synthesized names escaped
proc eco1_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco1_inst {name} {
  set inst [$::block findInst [eco1_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: instance $name is not in the database"
  }
  return $inst
}

proc eco1_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco1_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco1_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco1_touch $net
  return $old
}

# Leaves of the cones in the database
# A port leaf is the output of the port's input buffer, as every frozen
# load takes it.
set net_map {}
foreach leaf $eco_leaves {
  lassign $leaf net kind name pin
  switch $kind {
    register - cell - gate - macro {
      if {[lsearch -exact -index 0 $eco_registers $name] >= 0} {
        continue
      }
      set db_net [[eco1_iterm [eco1_inst $name] $pin] getNet]
    }
    port {
      set db_net [[$block findBTerm $name] getNet]
      set loads [$db_net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set db_net [[eco1_iterm [[lindex $loads 0] getInst] Y] getNet]
      }
    }
    default {
      error "eco1: leaf $net of kind $kind"
    }
  }
  if {$db_net eq "NULL"} {
    error "eco1: leaf $net has no net in the database"
  }
  dict set net_map $net $db_net
}

# New registers
# Each takes the master, clock net and scan enable of the frozen register of
# the same clock that the patch names, so a register behind a clock gate
# lands on a leaf of that gated branch. It enters its sibling's chain just
# after the sibling, which keeps the chain in one domain.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master sibling_name pins
  set sibling [eco1_inst $sibling_name]
  set inst [odb::dbInst_create $block [$sibling getMaster] [eco1_db_name $name]]
  lappend new_registers $inst
  eco1_log added $name [[$sibling getMaster] getName] "new register of ECO 1, clock and scan as $sibling_name"
  $inst setLocation {*}[$sibling getLocation]
  $inst setOrient [$sibling getOrient]
  $inst setPlacementStatus PLACED
  eco1_connect [eco1_iterm $inst CLK] [[eco1_iterm $sibling CLK] getNet]
  eco1_connect [eco1_iterm $inst SE] [[eco1_iterm $sibling SE] getNet]
  set sibling_out [[eco1_iterm $sibling QN] getNet]
  set next {}
  foreach iterm [$sibling_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "eco1: $sibling_name drives [llength $next] scan inputs directly"
  }
  set out [odb::dbNet_create $block "eco1_[regsub -all {[^A-Za-z0-9]+} $name _]_qn"]
  eco1_connect [eco1_iterm $inst QN] $out
  eco1_connect [lindex $next 0] $out
  eco1_connect [eco1_iterm $inst SI] $sibling_out
  dict set register_sibling $name $sibling_name
  dict set net_map [dict get $pins QN] $out
}

# Cone cells, named eco1_<index>, and their inner nets
set new_cells {}
set index 0
foreach entry $eco_cells {
  lassign $entry name master pins
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $block $db_master "eco1_cell_$index"]
  incr index
  lappend new_cells $inst
  eco1_log added [$inst getName] $master "cone cell $name of the patched netlist"
  dict for {pin net} $pins {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block "eco1_net_[dict size $net_map]"]
    }
    eco1_connect [eco1_iterm $inst $pin] [dict get $net_map $net]
  }
}

# Compare points onto the new cones
set cut_nets {}
foreach entry $eco_changed {
  lassign $entry kind name pin net why
  if {![dict exists $net_map $net]} {
    error "eco1: point $kind $name $pin has no net $net"
  }
  set target [dict get $net_map $net]
  if {$kind eq "port"} {
    set port_net [[$block findBTerm $name] getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco1: output $name has no output buffer"
    }
    set iterm [eco1_iterm $driver A]
  } else {
    set iterm [eco1_iterm [eco1_inst $name] $pin]
  }
  set old [eco1_connect $iterm $target]
  if {$old ne "NULL" && $old ne $target} {
    lappend cut_nets [$old getName]
  }
}

# Dead logic
# A net that lost its last load frees its driver when that is plain logic
# or a buffer; its inputs are looked at in turn.
set swept 0
while {[llength $cut_nets] > 0} {
  set net [$block findNet [lindex $cut_nets end]]
  set cut_nets [lrange $cut_nets 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    continue
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs
    }
  }
  if {$outputs > 0} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
      eco1_touch [$iterm getNet]
    }
  }
  eco1_log removed [$inst getName] [$master getName] "dead after its compare points moved to the new cones"
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr swept
  lappend cut_nets {*}$inputs
}
puts "eco1: [llength $new_registers] registers and [llength $new_cells] cone cells added, $swept cells swept"

# Placement of the new cells
# Each new cell starts at the mean place of the cells it connects to, found
# over a few passes since cone cells connect to each other. Fill within
# 4 um of each start is taken out, every frozen cell is locked, and the
# legalizer puts the new cells on the nearest free sites.
set new_insts [concat $new_registers $new_cells]
foreach inst $new_cells {
  $inst setLocation {*}[[$block getBBox] xMin] [[$block getBBox] yMin]
}
set movable {}
foreach inst $new_insts {
  dict set movable [$inst getName] 1
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {$pass == 0 && [dict exists $movable [$other_inst getName]] && [lsearch -exact $new_registers $other_inst] < 0} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

set removed_fill 0
eco1_fill_index
incr removed_fill [eco1_clear_fill $new_insts]
puts "eco1: $removed_fill fill cells taken out around the new cells"

eco1_legalize
global_connect

# Changed nets
# Each net whose pins changed loses its wiring. The routing step routes
# these alone, around every other net's wires.
set changed_nets {}
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $name
}
set out [open $work/eco1_nets_1.txt w]
puts $out [join [lsort $changed_nets] \n]
close $out
puts "eco1: [llength $changed_nets] changed nets to route"

# Scan chains: each new register lengthens the chain of its sibling
proc eco1_chain_end {inst} {
  set visited 0
  while {$visited < 10000} {
    incr visited
    set net [[$inst findITerm QN] getNet]
    set next NULL
    set frontier [list $net]
    while {[llength $frontier] > 0 && $next eq "NULL"} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[llength [$current getBTerms]] > 0} {
        return [$inst getName]
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set next $load
          break
        }
        if {[[$load getMaster] isSequential] == 0 && [llength [$load getITerms]] <= 4} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend frontier [$out getNet]
            }
          }
        }
      }
    }
    if {$next eq "NULL"} {
      error "eco1: the chain after [$inst getName] ends on no scan output"
    }
    set inst $next
  }
  error "eco1: chain walk did not end"
}

set chains_in [open $::env(RSE_ECO1_CHAINS_IN)]
set chains [split [string trim [read $chains_in]] \n]
close $chains_in
foreach inst $new_registers {
  set last [eco1_chain_end $inst]
  set found 0
  set updated {}
  foreach line $chains {
    lassign $line port clock length first chain_last
    if {[string map {\\ ""} $chain_last] eq [string map {\\ ""} $last]} {
      set line [list $port $clock [expr {$length + 1}] $first $chain_last]
      set line "$port $clock [expr {$length + 1}] $first $chain_last"
      incr found
      puts "eco1: [$inst getName] joins chain $port ($clock), now [expr {$length + 1}] flops"
    }
    lappend updated $line
  }
  if {$found != 1} {
    error "eco1: no chain ends on $last"
  }
  set chains $updated
}
set chains_out [open $::env(RSE_ECO1_CHAINS_OUT) w]
puts $chains_out [join $chains \n]
close $chains_out

# Change list, which the sign-off configuration's frozen table excepts
set out [open $changes_file w]
puts $out "# kind\tinstance\tmaster\treason"
foreach entry $changes {
  puts $out [join $entry \t]
}
close $out
set counts {}
foreach entry $changes {
  dict incr counts [lindex $entry 0]
}
puts "eco1: changes $counts, fill taken out $removed_fill"

write_db $work/eco1_placed.odb
write_def $work/eco1_placed.def
