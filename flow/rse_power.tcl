# Power grid: M1 rails, M5 and M6 straps, minimum-width M7 straps on free
# tracks, fed only at the M7 feed sites
source $::env(RSE_FLOW)/lib.tcl
source $::env(RSE_FLOW)/rse_grid.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen counts a strap's offset from the core's lower-left corner to the
# centre of the first VDD strap
set block [ord::get_db_block]
set core [$block getCoreArea]
proc strap_offset {grid origin} {
  set first [expr {[dict get $grid first] - $origin}]
  set pitch [dict get $grid pitch]
  set offset [expr {fmod($first, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }

  # pdngen drops a VDD and VSS pair that does not fit inside one pitch
  if {$offset + [dict get $grid separation] + [dict get $grid width] / 2 > $pitch} {
    flow_fail "strap pair at offset $offset does not fit in pitch $pitch"
  }
  return [format %.3f $offset]
}
proc strap_spacing {grid} {
  return [format %.3f [expr {[dict get $grid separation] - [dict get $grid width]}]]
}
set core_left [flow_um [$core xMin]]
set core_bottom [flow_um [$core yMin]]

# Rails on M1 alone. Each strap crossing gets a via stack from M1 to M5,
# whose M2 and M3 pieces are only the stack's landing metal.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $grid_m5 width] \
  -spacing [strap_spacing $grid_m5] -pitch [dict get $grid_m5 pitch] -starts_with POWER \
  -offset [strap_offset $grid_m5 $core_left]
add_pdn_stripe -grid core -layer M6 -width [dict get $grid_m6 width] \
  -spacing [strap_spacing $grid_m6] -pitch [dict get $grid_m6 pitch] -starts_with POWER \
  -offset [strap_offset $grid_m6 $core_bottom]
add_pdn_stripe -grid core -layer M7 -width [dict get $grid_m7 width] \
  -spacing [strap_spacing $grid_m7] -pitch [dict get $grid_m7 pitch] -starts_with POWER \
  -offset [strap_offset $grid_m7 $core_left]
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays put cuts 34 nm apart where the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The macros' M4 power pins meet the M5 straps that run over them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

# pdngen keeps more than the minimum spacing from routing blockages, which
# drops every M7 strap beside a reserved track, so the blockages are lifted
# while it runs and drawn again as they were (rse_power_pins.tcl).
set m7 [[ord::get_db_tech] findLayer M7]
set ::flow_reserved_m7 {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend ::flow_reserved_m7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $::flow_reserved_m7] == 0} {
  flow_fail "no reserved M7 track blockages before the power grid"
}

