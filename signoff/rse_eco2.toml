include = "signoff/rse.limits.toml"
name = "rse_eco2"
design = "build/eco2/src/design.json"

# ECO 2 (the core reset synchronized on assertion as well) on the routed
# release 1.2 database. make eco2 builds the patched sources and constraints,
# their synthesis and the ECO's layout under build/eco2.
[vars]
results = "build/eco2/flow/results/asap7/rse/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/shift.sdc"]

# Register files of the kit, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Reduced stack built by scripts/make_kit.tcl: nothing above M7
[platform]
lef = [
  "build/kit/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef",
]

# Core reset
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted and released at any time, and sampled at assertion and release alike by the two-flop synchronizer u_core_reset, whose output is the synchronous reset of the core"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode takes the synchronizer out of the reset path, so the tester drives the core reset directly in step with core_clk"

# Four-phase handshakes between core_clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_acknowledge", "u_cdc.snapshot_request", "u_cdc.snapshot_acknowledge"]
reason = "request and acknowledge of the configuration and snapshot handshakes, each through its own rse_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_epoch.clear_busy"]
reason = "clear-busy level, a core flop that holds its value for the whole clear, synchronized into the fabric by u_cdc.u_clear_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_bundle", "u_cdc.snapshot_bundle"]
reason = "bundles are loaded only as their request rises and captured only under the synchronized request, so they are stable when taken"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement, so the synthesized netlist has no scan path"

# AHB-Lite structures
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access is a word access, and only the top bit of HTRANS tells an active transfer from an idle one"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has zero wait states and always answers OKAY"

# Release 1.1 targets, which the ECO database must still meet (plan,
# Release targets). The hold-repair cells are a project check
# (check_release_targets) on the ECO's netlist.
[[goal]]
figure = "cell_area_um2"
max = 5400

[[goal]]
figure = "clock_power_mw"
max = 4.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 16.5

# Targets of the ECO itself, derived in the plan (ECO 2) before its first
# routed run: a change in metal alone, on the three rewired nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# Every cell, fill included, keeps its master and place
[frozen]
start = "build/eco1/flow/results/asap7/rse/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "ECO 2 rewires the pins of the two synchronizer flops in metal; no cell is added, removed, resized or moved"
