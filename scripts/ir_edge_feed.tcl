# Static drop of one rail of rse, fed at the feed sites or only at the M7
# strap ends on the north and south edges
# Usage: RSE_IR=signoff_out RSE_FEED=sites|edges RSE_NET=VDD|VSS RSE_OUT=dir
#        openroad -exit scripts/ir_edge_feed.tcl
# The database, the per-instance powers, the supply voltage and the layer
# and cut resistances are those of sign-off's IR run in RSE_IR.

set ir $::env(RSE_IR)
set feed $::env(RSE_FEED)
set net_name $::env(RSE_NET)
set out $::env(RSE_OUT)
if {$feed ni {sites edges}} {
  error "RSE_FEED must be sites or edges"
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# Inputs of sign-off's run: each is one "set ::so::NAME value" line of the
# script that it gave the solver
set inputs [dict create]
foreach line [split [read_text $ir/ir/$net_name.tcl] "\n"] {
  if {[regexp {^set ::so::(watts|ohms) \[list (.*)\]$} $line -> name value]} {
    dict set inputs $name $value
  } elseif {[regexp {^set ::so::volts "([0-9.]+)"$} $line -> value]} {
    dict set inputs volts $value
  }
}
foreach name {watts ohms volts} {
  if {![dict exists $inputs $name]} {
    error "$ir/ir/$net_name.tcl gives no $name"
  }
}
set watts [dict get $inputs watts]
set volts [dict get $inputs volts]

read_db $ir/layout/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name"
}

# Resistances, supplies and powers
dict for {layer ohms} [dict get $inputs ohms] {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
set total 0.0
set loads [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    dict set loads $name 1
  }
}
puts [format "ir_edge_feed: %s %s: %d instances, %.2f mW at %s V" $feed $net_name [dict size $loads] [expr {1e3 * $total}] $volts]

# Sources. At the sites they are the block pins on M7, as in sign-off. At
# the edges they are the last 1 um of each M7 strap at its north and south
# ends, where the top would meet the strap on the same track.
set m7 [$tech findLayer M7]
set sources {}
if {$feed eq "sites"} {
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend sources [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
} else {
  set end [expr {round(1.0 * $dbu)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      lappend sources [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $end}]]
      lappend sources [list [$box xMin] [expr {[$box yMax] - $end}] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $sources] == 0} {
  error "no $feed source on M7 for $net_name"
}

# The solver feeds a net over all of its pins, so the block pins become
# plain wires and the sources become the only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
foreach source $sources {
  odb::dbBox_create $pin $m7 {*}$source
}
$pin setPlacementStatus FIRM
puts "ir_edge_feed: $feed $net_name: [llength $sources] source shapes on M7"

set voltages $out/${feed}_$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltages

# Worst drop over the loaded instances
set handle [open $voltages r]
gets $handle header
set worst ""
while {[gets $handle line] >= 0} {
  lassign [split $line ,] instance terminal layer x y voltage
  set instance [string map {\\ {}} $instance]
  if {![dict exists $loads $instance]} {
    continue
  }
  set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
  if {$worst eq "" || $drop > [lindex $worst 0]} {
    set worst [list $drop $instance $x $y]
  }
}
close $handle
if {$worst eq ""} {
  error "the solver gave no voltage at a loaded instance"
}
lassign $worst drop instance x y
puts [format "ir_edge_feed: %s %s: worst drop %.1f mV (%.2f%% of %s V) at %s (%s, %s)" \
  $feed $net_name [expr {1e3 * $drop}] [expr {100 * $drop / $volts}] $volts $instance $x $y]
