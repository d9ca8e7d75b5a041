# Parasitics of the routed block for the repair ECO
read_db $::env(RSE_EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RSE_PLATFORM)/rcx_patterns.rules
write_spef $::env(RSE_EXTRACT_SPEF)
