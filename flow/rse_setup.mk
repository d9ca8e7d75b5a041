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

# The outline is derived from the synthesized area until RTL freeze, then
# fixed here as "width height" in um.
export RSE_OUTLINE ?=

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(RSE_FLOW)/rse_place.tcl

# Scan chains are stitched by location after global placement, in
# POST_GLOBAL_PLACE_TCL, which this flow does not set yet.
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
