# Scan flops before placement, so that placed timing includes them
source $::env(RSE_FLOW)/lib.tcl

flow_swap_scan_flops scan_en
