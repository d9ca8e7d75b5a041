# Clock arrival at the port registers of rse, by port group
# Usage: RSE_ROOT=. RSE_CONSTRAINTS=constraints RSE_PLATFORM=build/kit/asap7 RSE_ODB=cts_or_routed.odb
#        openroad -exit scripts/check_port_clocks.tcl
# With RSE_PLANT=copy.odb it only writes a copy in which one ingress port
# flop takes its clock through six more buffers.

set check check_port_clocks
set failures {}

# The port budgets count from the mean clock arrival, and the timing budget
# of the specification keeps only the setup uncertainty for the clock at a
# port. So every port flop must clock within that uncertainty of the mean.
set limits {core_clk 28.0 fab_clk 75.0}

# Interfaces and their ports. ahb_hresetn is left out: it is the fabric's
# synchronous reset and reaches every fabric flop.
set groups {
  ingress {inputs {ig_evt_valid ig_evt_data*} outputs {ig_evt_ready}}
  egress {inputs {eg_evt_valid eg_evt_data*} outputs {eg_evt_ready}}
  report {inputs {rpt_ready} outputs {rpt_valid rpt_data*}}
  ahb {inputs {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
       outputs {ahb_hreadyout ahb_hresp ahb_hrdata*}}
}

proc miss {message} {
  lappend ::failures $message
}

proc plant {block path} {
  set flop ""
  foreach cell [get_fanout -from [get_ports {ig_evt_data[0]}] -flat -endpoints_only -only_cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      set flop [sta::sta_to_db_inst $cell]
      break
    }
  }
  if {$flop eq ""} {
    error "ig_evt_data\[0\] reaches no scan flop"
  }
  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [$flop getLocation] x y
  $clock_pin disconnect
  for {set index 0} {$index < 6} {incr index} {
    set inst [odb::dbInst_create $block $buffer planted_clock_delay_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block planted_clock_delay_net_$index]
    [$inst findITerm Y] connect $net
    foreach supply {VDD VSS} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
  }
  $clock_pin connect $net
  write_db $path
  puts "$::check: planted six buffers in the clock of [$flop getName] in $path"
}

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_of {cell} {
  set pins [get_pins -of_objects $cell -filter "is_register_clock==1"]
  if {[llength $pins] != 1} {
    error "[get_full_name $cell] has [llength $pins] register clock pins"
  }
  set clocks {}
  foreach clock [get_property $pins clocks] {
    lappend clocks [get_name $clock]
  }
  return [list $pins $clocks]
}

proc main {} {
  set platform $::env(RSE_PLATFORM)
  foreach pattern {asap7sc7p5t_*_LVT_SS_*.lib* asap7sc7p5t_*_SLVT_SS_*.lib* asap7sc7p5t_*_RVT_SS_*.lib* fakeregfile_*.lib} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/$pattern]]
    if {[llength $found] == 0} {
      error "no Liberty file $pattern in $platform"
    }
    foreach path $found {
      read_liberty $path
    }
  }
  if {![file exists $::env(RSE_ODB)]} {
    error "no database at $::env(RSE_ODB)"
  }
  read_db $::env(RSE_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $::env(RSE_ODB)"
  }
  if {[info exists ::env(RSE_PLANT)] && $::env(RSE_PLANT) ne ""} {
    plant $block $::env(RSE_PLANT)
    return
  }

  # A built tree leaves the clock ports driving a root buffer, not the flops
  foreach clock_port {core_clk fab_clk} {
    set loads [llength [[[$block findBTerm $clock_port] getNet] getITerms]]
    if {$loads > 4} {
      error "$clock_port drives $loads pins directly, so the clock tree is not built"
    }
  }

  # Parasitics: extracted from routed wires, else estimated from placement
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  source $platform/setRC.tcl
  if {$routed > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted from $routed routed nets"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  set ::clock_tree_built 1
  read_sdc $::env(RSE_CONSTRAINTS)/func.sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  puts "$::check: $::env(RSE_ODB), slow corner, late rising arrival, parasitics $parasitics"

  # Mean over every flop of each clock
  set sum {}
  set count {}
  foreach cell [all_registers -cells] {
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference] || [string match fakeregfile* $reference]} {
      continue
    }
    lassign [clock_of $cell] pin clocks
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [lindex $clocks 0]
    set time [arrival $pin]
    dict set arrivals [get_full_name $cell] [list $clock $time]
    dict incr count $clock
    dict set sum $clock [expr {([dict exists $sum $clock] ? [dict get $sum $clock] : 0.0) + $time}]
  }
  foreach clock {core_clk fab_clk} {
    if {![dict exists $count $clock]} {
      error "no flop is clocked by $clock"
    }
    dict set mean $clock [expr {[dict get $sum $clock] / [dict get $count $clock]}]
    puts [format "%s: %s: %d flops, mean insertion delay %.1f ps" $::check $clock [dict get $count $clock] [dict get $mean $clock]]
  }

  # Port flops by group
  foreach {group ports} $::groups {
    set flops {}
    foreach pattern [dict get $ports inputs] {
      foreach port [get_ports $pattern] {
        foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
          dict set flops [get_full_name $cell] 1
        }
      }
    }
    foreach pattern [dict get $ports outputs] {
      foreach port [get_ports $pattern] {
        foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
          dict set flops [get_full_name $cell] 1
        }
      }
    }
    set times {}
    set group_clocks {}
    foreach name [dict keys $flops] {
      if {![dict exists $arrivals $name]} {
        continue
      }
      lassign [dict get $arrivals $name] clock time
      dict set group_clocks $clock 1
      lappend times [list $time $name]
    }
    if {[llength $times] == 0} {
      miss "the $group ports reach no flop"
      continue
    }
    if {[dict size $group_clocks] != 1} {
      miss "the $group flops are on [join [dict keys $group_clocks] { and }]"
      continue
    }
    set clock [lindex [dict keys $group_clocks] 0]
    set clock_mean [dict get $mean $clock]
    set values [lmap entry $times {lindex $entry 0}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $times {
      list [expr {abs([lindex $entry 0] - $clock_mean)}] [lindex $entry 1]
    }]] 0]
    set limit [dict get $::limits $clock]
    puts [format "%s: %s (%s): %d flops, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, %+.1f ps from the clock mean, worst %.1f ps (%s, limit %.0f)" \
      $::check $group $clock [llength $times] $low $high $group_mean [expr {$high - $low}] \
      [expr {$group_mean - $clock_mean}] [lindex $worst 0] [lindex $worst 1] $limit]
    if {[lindex $worst 0] > $limit} {
      miss [format "%s flop %s clocks %.1f ps from the %s mean, over %.0f ps" $group [lindex $worst 1] [lindex $worst 0] $clock $limit]
    }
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
