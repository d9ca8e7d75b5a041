# Stage gate: constraints, macros, supplies and, once placed, legality
source $::env(RSE_ROOT)/flow/lib.tcl

set stage $::env(RSE_STAGE)
set results $::env(RSE_RESULTS)
set libraries $::env(RSE_PLATFORM)/lib/NLDM
foreach pattern {asap7sc7p5t_*_LVT_SS_*.lib* asap7sc7p5t_*_SLVT_SS_*.lib* fakeregfile_*.lib} {
  foreach path [lsort [glob $libraries/$pattern]] {
    read_liberty $path
  }
}
switch $stage {
  floorplan {
    read_db $results/2_floorplan.odb
  }
  place {
    read_db $results/3_place.odb
  }
  default {
    flow_fail "unknown stage $stage"
  }
}
set block [ord::get_db_block]
set failures {}

# Constraints
# Every pattern in the SDC must match something.
if {[catch {flow_read_sdc_strict $::env(RSE_SDC)} message]} {
  lappend failures $message
}

# Unconstrained endpoints, ports without delays, unclocked registers,
# combinational loops and generated clocks that miss their master. Scan
# inputs that nothing drives yet wait for the chains.
set kinds {
  input_delay {1 0 0 0 0 0 0}
  output_delay {0 1 0 0 0 0 0}
  clock {0 0 0 1 0 0 0}
  endpoints {0 0 0 0 1 0 0}
  loops {0 0 0 0 0 1 0}
  generated_clocks {0 0 0 0 0 0 1}
}
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}
# An asynchronous input has no input delay: the SDC bounds it with a
# set_max_delay from its port instead, as the crossings rule asks.
set bounded_inputs {}
set sdc_file [open $::env(RSE_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_max_delay\s.*-from\s+\[get_ports\s+([^\]]+)\]} $line -> port_name]} {
    lappend bounded_inputs [string trim $port_name]
  }
}
close $sdc_file
set unstitched 0
foreach {kind flags} $kinds {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach label [lrange $finding 1 end] {
      if {$kind eq "endpoints" && [dict exists $open_scan_inputs $label]} {
        incr unstitched
        continue
      }
      if {$kind eq "input_delay" && $label in $bounded_inputs} {
        continue
      }
      lappend failures "constraints: $kind: $label"
    }
  }
}
puts "constraints: $unstitched scan inputs wait for stitching"

# Macros
# Each is fixed, inside the core, on the manufacturing grid and clear of
# the others.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# Supplies
# Every supply pin is on its net, and each net reaches its block pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Before placement only the grid's own shapes are judged, since tie cells
# still stand where the netlist reader left them.
set grid_options {}
if {$stage eq "floorplan"} {
  set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

# Placement legality
if {$stage eq "place"} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      lappend failures "instance [$inst getName] is not placed"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  flow_fail "$stage gate: [llength $failures] problems"
}
puts "$stage gate: clean"
