# Liberty timing model of the block at one corner
set corner $::env(RSE_CORNER)
set platform $::env(RSE_PLATFORM)
set results $::env(RSE_RESULTS)

# One corner a session: with several loaded, the fast model takes the
# slow corner's clock to output. The register files have one typical view,
# read at every corner.
source $::env(RSE_ROOT)/flow/rse_handoff_liberty.tcl
handoff_read_liberty $platform $corner $::env(RSE_HANDOFF)/work
read_db $results/6_final.odb
read_spef $results/6_final.spef

# The functional hand-off constraints of this corner without their driving
# cells, which write_timing_model would otherwise add to every arc. The
# clocks are propagated there, so the clock pins carry the tree's insertion
# delay as min_clock_tree_path and max_clock_tree_path arcs.
read_sdc $::env(RSE_MODEL_SDC)
write_timing_model -library_name rse_$corner -cell_name rse $::env(RSE_HANDOFF)/work/rse_$corner.model.lib
