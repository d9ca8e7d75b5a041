# ECO 2 last step: supplies and the database that the flow's final report
# takes. No cell moved, so the fill stays as it was.
source $::env(RSE_ROOT)/flow/rse_eco1_lib.tcl
eco1_read_layout $::env(RSE_ECO2_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $::env(RSE_ECO2_OUTPUT)
