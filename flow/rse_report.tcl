# Stage figures: cells, flops, area, outline and, once placed, timing
source $::env(RSE_ROOT)/flow/lib.tcl

set stage $::env(RSE_STAGE)
set results $::env(RSE_RESULTS)
set platform $::env(RSE_PLATFORM)

# The routed design is judged one corner and one mode a session, with the
# extracted parasitics and the sign-off constraints of that mode.
if {$stage eq "final"} {
  source $::env(RSE_ROOT)/flow/rse_report_final.tcl
  exit 0
}

foreach pattern {asap7sc7p5t_*_LVT_SS_*.lib* asap7sc7p5t_*_SLVT_SS_*.lib* fakeregfile_*.lib} {
  foreach path [lsort [glob $platform/lib/NLDM/$pattern]] {
    read_liberty $path
  }
}
set database [dict get {synth 1_synth.odb floorplan 2_floorplan.odb place 3_place.odb} $stage]
read_db $results/$database
read_sdc $::env(RSE_SDC)
set block [ord::get_db_block]

# Cells
set areas [flow_areas]
set flops 0
set scan_flops 0
set gates 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  if {[string match ICG* $name]} {
    incr gates
  } elseif {[$master isSequential]} {
    incr flops
    if {[string match SDFH* $name]} {
      incr scan_flops
    }
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set count [dict get $areas count]
puts "$stage: cells $count (no taps or macros), flops $flops ($scan_flops scan), clock gates $gates, macros [llength [flow_macros .]]"
puts [format "$stage: SLVT %d of %d cells (%.1f%%)" $slvt $count [expr {100.0 * $slvt / $count}]]
puts [format "$stage: area cells %.1f um2, macros %.1f um2, taps %.1f um2" \
  [dict get $areas cells] [dict get $areas macros] [dict get $areas taps]]
if {$stage eq "synth"} {
  exit 0
}

set die [$block getDieArea]
set core_area [flow_core_area]
set used [expr {[dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]}]
puts [format "$stage: die %.3f x %.3f um, core %.1f um2, utilization %.1f%% (cells, taps and macros over the core)" \
  [flow_um [$die dx]] [flow_um [$die dy]] $core_area [expr {100.0 * $used / $core_area}]]
if {$stage ne "place"} {
  exit 0
}

# Timing at the slow corner with placement parasitics
source $platform/setRC.tcl
estimate_parasitics -placement
puts "place: setup at SS, 0.63 V, 100 C, 5% OCV, macros 10%, placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# Layout picture without the power grid
set image $::env(RSE_REPORTS)/rse_place.png
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "place: picture $image"
