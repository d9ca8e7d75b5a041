# Repair ECO on the routed block: slew, capacitance and hold, then reroute
source $::env(RSE_ROOT)/flow/lib.tcl
set platform $::env(RSE_PLATFORM)
set results $::env(RSE_RESULTS)
set input [expr {[info exists ::env(RSE_ECO_INPUT)] ? $::env(RSE_ECO_INPUT) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(RSE_ECO_SPEF)] ? $::env(RSE_ECO_SPEF) : "$results/6_final.spef"}]
set output [expr {[info exists ::env(RSE_ECO_OUTPUT)] ? $::env(RSE_ECO_OUTPUT) : "$results/7_eco.odb"}]
set hold_margin [expr {[info exists ::env(RSE_ECO_HOLD_MARGIN)] ? $::env(RSE_ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(RSE_ECO_SETUP_MARGIN)] ? $::env(RSE_ECO_SETUP_MARGIN) : 22}]

# Libraries
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach pattern [list asap7sc7p5t_*_LVT_${process}_*.lib* asap7sc7p5t_*_SLVT_${process}_*.lib* fakeregfile_*.lib] {
    foreach path [lsort [glob $platform/lib/NLDM/$pattern]] {
      read_liberty -corner $corner $path
    }
  }
}

# Design and constraints
read_db $input
set ::clock_tree_built 1
read_sdc $::env(RSE_ROOT)/flow/rse.sdc
set_propagated_clock [all_clocks]

# Sign-off read a register-file input 3 ps below this session's hold slack,
# so the register files' clock pins get 4 ps more hold uncertainty here.
set macro_clock_pins [get_pins -quiet {*u_macro/wclk *u_macro/rclk}]
if {[llength $macro_clock_pins] == 0} {
  error "no register-file clock pins found"
}
set_clock_uncertainty -hold 12 $macro_clock_pins
set ::env(PLATFORM_DIR) $platform
source $::env(RSE_ROOT)/flow/rse_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

foreach pattern $::env(RSE_DONT_USE) {
  set_dont_use [get_lib_cells -quiet $pattern]
}

proc eco_router_markers {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return "none stored"
  }
  return [$category getMarkerCount]
}

proc eco_report {label} {
  puts [format "%s: slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flow_report_corners $label
}

# Pins of every signal net with the place and master of each cell, so that
# nets touched by the repair can be found afterwards
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

eco_report "before"
report_check_types -max_slew -violators -digits 1
report_checks -path_delay min -digits 1 -corner fast
puts "before: router markers [eco_router_markers]"

# Resized leaf buffers far from their flops
# The tree step resizes every buffer that drives only flops to BUFx5, the
# last level of each gated branch included, whose buffer can stand 30 um
# from its flops. Routed, such a net gave its clock pins 121 ps of slew at
# TT against 60 allowed, so a BUFx5 with a flop more than 20 um away goes
# back to BUFx12.
set far_leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne "BUFx5_ASAP7_75t_L"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach > [flow_to_dbu 20.0]} {
    lappend far_leaves $driver
  }
}
puts "eco: [llength $far_leaves] BUFx5 leaf buffers with a flop more than 20 um away"

# Nothing to repair
set hold_worst [tcl::mathfunc::min {*}[lmap corner [sta::scenes] {expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}}]]
set setup_worst [tcl::mathfunc::min {*}[lmap corner [sta::scenes] {expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}}]]
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && $hold_worst >= $hold_margin \
    && $setup_worst >= $setup_margin && [llength $far_leaves] == 0} {
  puts [format "eco: nothing to repair, hold WNS %.1f ps, setup WNS %.1f ps" $hold_worst $setup_worst]
  write_db $output
  exit
}

# Repair
remove_fillers
set pins_before [eco_net_pins]
set cells_before [llength [[ord::get_db_block] getInsts]]

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7
global_route -start_incremental
# Only new and resized cells are legalized. A full legalization moved
# hundreds of cells for a few hundred buffers.
set placed_before {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before [list $inst [[$inst getMaster] getName]]
  }
}
set strong_leaf [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach driver $far_leaves {
  $driver swapMaster $strong_leaf
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design
}

# Setup by sizing alone, ahead of hold. Detailed routing took up to 15 ps
# from paths between gated branches that the global-route estimate had
# above 20 ps.
if {$setup_worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_size_down -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
set locked {}
foreach entry $placed_before {
  lassign $entry inst master
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

eco_report "after repair"

# Every signal net is routed again from its guides. Routing only the
# changed nets stopped on pins of untouched nets (DRT-1231), and each retry
# left spacing violations that the router could not clear.
set pins_after [eco_net_pins]
set block [ord::get_db_block]
set changed 0
dict for {name terms} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    incr changed
  }
}
puts [format "eco: cells %d to %d, %d nets changed" $cells_before [llength [$block getInsts]] $changed]

global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: $destroyed wires destroyed"

# The router can stop with DRT-1231 on a pin of an untouched net next to
# the new cells. That net loses its wire too and the router starts again.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      if {$split < 0} {
        set net [[$block findBTerm $pin] getNet]
      } else {
        set name [string range $pin 0 [expr {$split - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} {
          error "DRT-1231 on $pin, which is not in the database"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      }
      puts "eco: DRT-1231 on $pin, wire of [$net getName] destroyed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed route still fails after $attempt attempts"
}

# Same arguments as the flow's route stage
set_propagated_clock [all_clocks]
eco_detailed_route -output_drc [file rootname $output]_drc.rpt -output_maze [file rootname $output]_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
puts "after: router markers [eco_router_markers]"

# Fill and supplies
filler_placement $::env(RSE_FILL_CELLS)
global_connect
check_placement

write_db $output

# As a flow stage the ECO ends here, and the final report extracts again
if {[info exists ::env(RSE_ECO_INPUT)]} {
  exit
}
write_def [file rootname $output].def

# Extracted figures
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_eco.spef
}
eco_report "after route, extracted"
report_check_types -max_slew -violators -digits 1
