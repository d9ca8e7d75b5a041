# ECO 2: timing of the routed DEF with its extracted parasitics, as the
# frozen flow's repair reads it. The step fails on any setup or hold miss,
# since a metal-only change has no cell to repair with.
source $::env(RSE_ROOT)/flow/rse_eco1_lib.tcl
eco1_read_layout $::env(RSE_ECO2_DEF)
eco1_read_timing
eco1_read_parasitics $::env(RSE_ECO2_SPEF) routed

# Paths through the synchronizer
foreach corner {slow fast} {
  foreach {side label} {max setup min hold} {
    foreach {kind option object} [list "into the first flop" -to [get_pins {u_core_reset.meta$_DFF_PN0_/D}] \
                                    "into the second flop" -to [get_pins {u_core_reset.synced$_DFF_PN0_/D}] \
                                    "from the second flop" -from [get_cells {u_core_reset.synced$_DFF_PN0_}]] {
      foreach end [find_timing_paths $option $object -path_delay $side -corner $corner] {
        puts [format "eco2: %s %s %s: %.1f ps at %s" $corner $label $kind [expr {1e12 * [$end slack]}] \
                [get_full_name [$end pin]]]
      }
    }
  }
}

set failures 0
foreach corner {slow fast} {
  foreach {side label} {max setup min hold} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    if {$slack < 0} {
      puts [format "eco2: FAIL: %s %s slack %.1f ps" $corner $label $slack]
      incr failures
    }
  }
}
if {$failures > 0} {
  exit 1
}
puts "eco2: no setup or hold miss at SS or FF"
