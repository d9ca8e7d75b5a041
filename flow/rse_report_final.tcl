# Figures of the routed design at one corner in one mode
set corner $::env(RSE_CORNER)
set mode $::env(RSE_MODE)
set process [dict get {slow SS fast FF} $corner]
foreach pattern [list asap7sc7p5t_*_LVT_${process}_*.lib* asap7sc7p5t_*_SLVT_${process}_*.lib* fakeregfile_*.lib] {
  foreach path [lsort [glob $platform/lib/NLDM/$pattern]] {
    read_liberty $path
  }
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(RSE_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Loads set after the parasitics count only once these are read again
read_spef $results/6_final.spef

set label "final $corner $mode"
set figures {}
foreach side {max min} {
  lappend figures [sta::worst_slack_cmd $side] [sta::total_negative_slack_cmd $side]
}
puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
  {*}[lmap value $figures {expr {1e12 * $value}}]]
if {$corner eq "slow" && $mode eq "func"} {
  source $::env(RSE_ROOT)/flow/lib.tcl
  set areas [flow_areas]

  # SLVT as a share of the cells that flow_areas counts: macros, taps and
  # fill are left out of both counts, as in check_slvt_share
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: cells %d, cell area %.1f um2, SLVT %.2f%% of cells, utilization %.1f%%" $label \
    [dict get $areas count] [dict get $areas cells] [expr {100.0 * $slvt / [dict get $areas count]}] \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]) / [flow_core_area]}]]
}
