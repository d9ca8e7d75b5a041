# ECO 2 on the routed release 1.2 database, first step: the core reset
# synchronizer samples core_rst_n at its first flop's D pin, and both flops'
# asynchronous resets are tied off. Each flop keeps its cell and place, so
# the change is in metal alone. The rewired nets lose their wiring and are
# listed for the routing step.
source $::env(RSE_ROOT)/flow/rse_eco1_lib.tcl
set work $::env(RSE_ECO2_WORK)

read_db $::env(RSE_ECO2_INPUT)
set block [ord::get_db_block]

# Port order, which the final database keeps (scripts/eco_route_def.py pins)
set out [open $work/eco2_port_order.txt w]
puts $out [join [lmap bterm [$block getBTerms] {$bterm getName}] \n]
close $out

# Timing of the start database
eco1_read_timing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RSE_ECO2_SPEF)
}
flow_report_corners "eco2 start"

proc eco2_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $iterm
}

proc eco2_tie {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set master [[[$other getInst] getMaster] getName]
      if {[string match TIEHI* $master]} {
        return $net
      }
      error "eco2: [$net getName] is driven by $master, not a tie-high cell"
    }
  }
  error "eco2: [$net getName] has no driver"
}

# Synchronizer flops
set flops {}
foreach name {u_core_reset.meta$_DFF_PN0_ u_core_reset.synced$_DFF_PN0_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: $name is not in the database"
  }
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    error "eco2: $name is a [[$inst getMaster] getName]"
  }
  lappend flops $inst
}
lassign $flops meta synced

# The first flop's D pin held its tie-high net; that net now holds its reset
# pin, and D takes the core_rst_n net that fed the reset pins. The second
# flop's reset pin joins its set pin's tie-high net.
set reset_net [[eco2_iterm $meta RESETN] getNet]
if {[[eco2_iterm $synced RESETN] getNet] ne $reset_net} {
  error "eco2: the two flops' reset pins are on different nets"
}
set meta_tie [eco2_tie [eco2_iterm $meta D]]
set synced_tie [eco2_tie [eco2_iterm $synced SETN]]

set changes {}
foreach {inst pin net} [list $meta D $reset_net $meta RESETN $meta_tie $synced RESETN $synced_tie] {
  set iterm [eco2_iterm $inst $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend changes [list rewired [$inst getName] $pin "[$old getName] to [$net getName]"]
  puts "eco2: [$inst getName]/$pin from [$old getName] to [$net getName]"
}

# Rewired nets lose their wiring
set changed_nets {}
foreach net [list $reset_net $meta_tie $synced_tie] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets [$net getName]
}
set out [open $work/eco2_nets.txt w]
puts $out [join [lsort $changed_nets] \n]
close $out
puts "eco2: [llength $changed_nets] rewired nets to route, 0 cells added, removed or moved"

# Change list
set out [open $::env(RSE_ECO2_CHANGES) w]
puts $out "# kind\tinstance\tpin\tnets"
foreach entry $changes {
  puts $out [join $entry \t]
}
close $out

write_db $work/eco2_placed.odb
write_def $work/eco2_placed.def
