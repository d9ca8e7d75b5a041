# Writes a copy of a placed database with one filter macro turned to face the
# wrong way, as a bad input for scripts/check_floorplan.tcl
read_db $::env(RSE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set orientation [$inst getOrient]
    set flipped [expr {$orientation eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus PLACED
    $inst setOrient $flipped
    $inst setPlacementStatus FIRM
    puts "check_floorplan: planted [$inst getName] turned from $orientation to $flipped"
    break
  }
}
write_db $::env(RSE_PLANT)
