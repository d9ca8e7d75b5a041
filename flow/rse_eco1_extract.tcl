# ECO 1: parasitics of a routed DEF, in a session of its own, since the
# extractor rewrites the wiring of every net in the database it reads. The
# libraries and wire settings are read first, as in the repair step, since
# the extractor's segmenting depends on them (343,121 segments with them,
# 236,592 without, on the same DEF).
source $::env(RSE_ROOT)/flow/rse_eco1_lib.tcl
eco1_read_layout $::env(RSE_ECO1_DEF)
eco1_read_timing
eco1_extract $::env(RSE_ECO1_SPEF)
