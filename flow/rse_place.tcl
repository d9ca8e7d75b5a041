# Setup repair after global placement, before legalisation
repair_timing -setup -repair_tns 100 -verbose

# Repair buffers join the supplies
global_connect
