# rse settings for the OpenROAD flow scripts, by stage
# RSE_ROOT, RSE_KIT, RSE_RTL, RSE_SDC and RSE_PERIOD_SDC come from mk/flow.mk.

export DESIGN_NAME = rse
export DESIGN_NICKNAME = rse
export PLATFORM = asap7
export PLATFORM_DIR = $(RSE_KIT)/asap7
export RSE_FLOW = $(RSE_ROOT)/flow

export VERILOG_FILES = $(RSE_RTL)
export SDC_FILE = $(RSE_SDC)
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/.*create_clock.*-period\s+([0-9.]+).*/\1/p' $(RSE_PERIOD_SDC) | head -1)

# Register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries: slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# OpenROAD times setup and hold at SS and FF. The register files have only
# a typical view, which serves both corners under the constraints' derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(RSE_FLOW)/rse_rc.tcl

# Synthesis
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass make slow logic at
# this size, so both are off and the flow's ABC speed script maps alone.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(RSE_FLOW)/rse_outline.tcl
export FOOTPRINT_TCL = $(RSE_FLOW)/rse_floorplan.tcl
export POST_FLOORPLAN_TCL = $(RSE_FLOW)/rse_scan.tcl
export TAPCELL_TCL = $(RSE_FLOW)/rse_taps.tcl
export PDN_TCL = $(RSE_FLOW)/rse_power.tcl
export POST_PDN_TCL = $(RSE_FLOW)/rse_power_pins.tcl
export RSE_UTILIZATION = 0.50

# The outline was derived from the synthesized area until RTL freeze and is
# now fixed here as "width height" in um: 29,765 cells with scan flops and
# the 20 macros at 50% utilization and 1.5:1.
export RSE_OUTLINE ?= 180.63 120.42

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(RSE_FLOW)/rse_place.tcl
export SKIP_REPORT_METRICS = 1

# Scan chains by location after global placement
export POST_GLOBAL_PLACE_TCL = $(RSE_FLOW)/rse_scan_chains.tcl

# Clock tree
# The register files' clock pins are set aside while the tree is built and
# hung on the register tree after it. Timing repair waits for the
# constraints to be read again with the tree in place (rse_clock.tcl).
export PRE_CTS_TCL = $(RSE_FLOW)/rse_clock_prepare.tcl
export POST_CTS_TCL = $(RSE_FLOW)/rse_clock.tcl
# The tree builder's dummy loads balance leaf loads at the cost of clock
# power, and without them the tree needed fewer hold buffers, so they are
# off. CTS_ARGS stands in for every CTS_* setting.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to zero slack after the tree and at global route, and
# the hold ECO after detailed routing (mk/eco.mk) mends the endpoints that
# routing moves below it.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 0

# Repair margins
# A net of 83 loads left at 366 ps after routing against the 320 ps limit
# had met it on global routes, so the resizer aims at 80% of each limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(RSE_FLOW)/rse_route_report.tcl

# Finishing
# Plain fillers close every row. Decap cells placed after routing could
# meet the wires on M1, and the static drop is judged at sign-off, so the
# flow's own drop analysis is off.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
