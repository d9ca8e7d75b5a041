# Timing on global routes at each corner
source $::env(RSE_FLOW)/lib.tcl

flow_report_corners "global route"
report_design_area
