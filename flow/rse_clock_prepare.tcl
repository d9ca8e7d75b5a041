# Register file clock pins leave the tree builder's view
# The tree builder would put the macros on a tree of their own, clocked well
# before the flops around them. Their clock pins are disconnected here and
# hung on the register tree's leaf nets after the tree is built
# (rse_clock.tcl).
source $::env(RSE_FLOW)/lib.tcl

set ::clock_macro_pins {}
foreach inst [flow_macros .] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      flow_fail "clock pin [$inst getName]/[[$iterm getMTerm] getName] is open before the tree"
    }
    lappend ::clock_macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::clock_macro_pins] macro clock pins set aside for the tree"
