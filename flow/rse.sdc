# Flow constraints: the functional mode with the test controls left free
set ::flow_test_ports_free 1
source $::env(RSE_ROOT)/constraints/func.sdc

# scan_en and test_mode change only between shift and capture, with idle
# cycles around the change, and sign-off holds each of them constant in
# every mode. The flow therefore repairs hold from them but checks no setup.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# In the shift mode the tester drives core_rst_n in step with core_clk, and
# the reset synchronizer's flops check removal against it. The flow gives
# the pin that timing so that hold repair covers the path.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
