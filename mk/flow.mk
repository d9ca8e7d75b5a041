# Physical design of rse on the reduced ASAP7 stack

FLOW_HOME ?= /opt/orfs/flow
KIT := $(BUILD)/kit
KIT_STAMP := $(KIT)/asap7/.built
FLOW_WORK ?= $(BUILD)/flow
VARIANT ?= base
RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
SDC ?= $(ROOT)/constraints/func.sdc
# The sign-off constraints of the design that the checks and views read
CONSTRAINTS ?= $(ROOT)/constraints

# DFFHQx4 has no scan twin, so Yosys must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the list goes on the command line. Synthesis maps
# to LVT alone; later stages may swap critical cells to SLVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# The platform bars every weak cell (*xp*) for pin access. From the clock
# tree on, the hold buffers HB1xp67 to HB4xp67 are let back in, since one of
# them replaces several plain buffers in hold repair.
HOLD_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* \
  SDF* ICG* DFFHQx4*

# The flow reads the functional constraints with scan_en and test_mode left
# free, so that shift paths are repaired too. Sign-off holds them in each mode.
FLOW_SDC := $(ROOT)/flow/rse.sdc

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/rse_setup.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(VARIANT) \
  RSE_ROOT=$(ROOT) \
  RSE_KIT=$(KIT) \
  RSE_RTL="$(RTL)" \
  RSE_SDC=$(FLOW_SDC) \
  RSE_PERIOD_SDC=$(SDC) \
  NUM_CORES=$(THREADS)

RESULTS := $(FLOW_WORK)/results/asap7/rse/$(VARIANT)
REPORTS := $(FLOW_WORK)/reports/asap7/rse/$(VARIANT)
LOGS := $(FLOW_WORK)/logs/asap7/rse/$(VARIANT)

OPENROAD_RUN = RSE_ROOT=$(ROOT) RSE_RESULTS=$(RESULTS) RSE_REPORTS=$(REPORTS) RSE_SDC=$(SDC) \
  RSE_PLATFORM=$(KIT)/asap7 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: kit synth floorplan place check cts grt route final gds flow-report picture scan-shift

# Stage stamps
# Each stamp holds the sha256 of the files a stage reads and the settings it
# uses, and is rewritten only when that text changes. Results depend on
# stamps rather than on the sources, so a fresh checkout over a kept build
# folder rebuilds nothing, while any changed input rebuilds its stage and the
# stages after it.
STAMPS := $(FLOW_WORK)/stamps/asap7/rse/$(VARIANT)
KIT_INPUTS := $(KIT)/kit.sha256
SYNTH_INPUTS := $(STAMPS)/synth.sha256
FLOORPLAN_INPUTS := $(STAMPS)/floorplan.sha256
PLACE_INPUTS := $(STAMPS)/place.sha256
CTS_INPUTS := $(STAMPS)/cts.sha256
GRT_INPUTS := $(STAMPS)/grt.sha256
ROUTE_INPUTS := $(STAMPS)/route.sha256
FINAL_INPUTS := $(STAMPS)/final.sha256
STAGE_INPUTS := $(KIT_INPUTS) $(SYNTH_INPUTS) $(FLOORPLAN_INPUTS) $(PLACE_INPUTS) $(CTS_INPUTS) \
  $(GRT_INPUTS) $(ROUTE_INPUTS) $(FINAL_INPUTS)

.PHONY: FORCE
FORCE:

# Files are named from the checkout, so that a checkout elsewhere gives the
# same stamp.
$(STAGE_INPUTS): FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(STAGE_SETTINGS) && $(if $(strip $(STAGE_FILES)),sha256sum $(patsubst $(ROOT)/%,%,$(STAGE_FILES)),true); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(KIT_INPUTS): STAGE_FILES = $(ROOT)/scripts/make_kit.tcl
$(KIT_INPUTS): STAGE_SETTINGS = 'source $(FLOW_HOME)/platforms/asap7'

kit: $(KIT_STAMP)

$(KIT_STAMP): $(KIT_INPUTS)
	tclsh scripts/make_kit.tcl $(KIT)
	touch $@

# Hooks
# The flow scripts do not track the rse hooks, so each list below goes into
# the stamp of the stage that runs it. The flow reads the wire estimates in
# rse_rc.tcl each time it loads a design, so they count from the floorplan on.
FLOW_LIB := $(ROOT)/flow/lib.tcl $(ROOT)/flow/rse_setup.mk $(ROOT)/flow/rse_rc.tcl
FLOORPLAN_HOOKS := $(addprefix $(ROOT)/flow/,rse_outline.tcl rse_floorplan.tcl rse_grid.tcl rse_scan.tcl \
  rse_taps.tcl rse_power.tcl rse_power_pins.tcl rse_stack_caps.tcl)
PLACE_HOOKS := $(addprefix $(ROOT)/flow/,rse_scan_chains.tcl rse_place.tcl)
CTS_HOOKS := $(addprefix $(ROOT)/flow/,rse_clock_prepare.tcl rse_clock.tcl rse_scan_restitch.tcl \
  rse_hold_classes.tcl)
ROUTE_HOOKS := $(ROOT)/flow/rse_route_report.tcl

SYNTH_ODB := $(RESULTS)/1_synth.odb
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
PLACE_ODB := $(RESULTS)/3_place.odb
CTS_ODB := $(RESULTS)/4_cts.odb
GRT_ODB := $(RESULTS)/5_1_grt.odb
ROUTE_ODB := $(RESULTS)/5_route.odb
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_GDS := $(RESULTS)/6_final.gds

# Stage inputs
$(SYNTH_INPUTS): STAGE_FILES = $(RTL) $(FLOW_SDC) $(SDC) $(ROOT)/flow/rse_setup.mk
$(SYNTH_INPUTS): STAGE_SETTINGS = 'dont_use $(SYNTH_DONT_USE)'
$(FLOORPLAN_INPUTS): STAGE_FILES = $(FLOW_LIB) $(FLOORPLAN_HOOKS)
$(FLOORPLAN_INPUTS): STAGE_SETTINGS = 'dont_use $(DONT_USE)' 'outline $(RSE_OUTLINE)'
$(PLACE_INPUTS): STAGE_FILES = $(FLOW_LIB) $(PLACE_HOOKS)
$(PLACE_INPUTS): STAGE_SETTINGS = 'dont_use $(DONT_USE)'
$(CTS_INPUTS): STAGE_FILES = $(FLOW_LIB) $(CTS_HOOKS)
$(CTS_INPUTS): STAGE_SETTINGS = 'dont_use $(HOLD_DONT_USE)' 'setup_margin $(REPAIR_SETUP_MARGIN)'
$(GRT_INPUTS): STAGE_FILES = $(ROUTE_HOOKS)
$(GRT_INPUTS): STAGE_SETTINGS = 'dont_use $(HOLD_DONT_USE)' 'setup_margin $(REPAIR_SETUP_MARGIN)'
$(ROUTE_INPUTS): STAGE_FILES = $(ECO_HOOKS)
$(ROUTE_INPUTS): STAGE_SETTINGS = 'dont_use $(HOLD_DONT_USE)' 'eco_hold_margin $(ECO_HOLD_MARGIN)' 'eco_setup_margin $(ECO_SETUP_MARGIN)'
$(FINAL_INPUTS): STAGE_SETTINGS = 'dont_use $(HOLD_DONT_USE)'

# Synthesis
# Only this stage may synthesize. Every later stage calls the flow's do-*
# targets, which skip its date checks, because those would synthesize again
# under the later stage's cell list whenever a source is newer than 1_synth.odb.
$(SYNTH_ODB): $(SYNTH_INPUTS) $(KIT_STAMP)
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	set -o pipefail; RSE_STAGE=synth $(OPENROAD_RUN) flow/rse_report.tcl 2>&1 | tee $(REPORTS)/rse_synth.txt

synth: $(SYNTH_ODB)

$(FLOORPLAN_ODB): $(FLOORPLAN_INPUTS) $(SYNTH_ODB) $(KIT_STAMP)
	$(ORFS) clean_floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

floorplan: synth $(FLOORPLAN_ODB)
	set -o pipefail; RSE_STAGE=floorplan $(OPENROAD_RUN) flow/rse_checks.tcl 2>&1 | tee $(LOGS)/rse_checks_floorplan.log

$(PLACE_ODB): $(PLACE_INPUTS) $(FLOORPLAN_ODB)
	$(ORFS) clean_place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place

place: floorplan $(PLACE_ODB)
	set -o pipefail; RSE_STAGE=place $(OPENROAD_RUN) flow/rse_checks.tcl 2>&1 | tee $(LOGS)/rse_checks_place.log
	set -o pipefail; RSE_STAGE=place $(OPENROAD_RUN) flow/rse_report.tcl 2>&1 | tee $(REPORTS)/rse_place.txt

check:
	set -o pipefail; RSE_ODB=$(PLACE_ODB) $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Setup repair after the tree and at global route aims at 20 ps, in place of
# the 5 ps of rse_setup.mk. With leaf buffers resized and the hold ECO after
# routing, sign-off's setup slack came only 9 ps above global route's.
REPAIR_SETUP_MARGIN := 20

$(CTS_ODB): $(CTS_INPUTS) $(PLACE_ODB)
	$(ORFS) clean_cts
	$(ORFS) DONT_USE_CELLS="$(HOLD_DONT_USE)" SETUP_SLACK_MARGIN=$(REPAIR_SETUP_MARGIN) do-cts

cts: place $(CTS_ODB)

$(GRT_ODB): $(GRT_INPUTS) $(CTS_ODB)
	$(ORFS) clean_route
	$(ORFS) DONT_USE_CELLS="$(HOLD_DONT_USE)" SETUP_SLACK_MARGIN=$(REPAIR_SETUP_MARGIN) do-grt

grt: cts $(GRT_ODB)

$(ROUTE_ODB): $(ROUTE_INPUTS) $(GRT_ODB)
	$(ORFS) DONT_USE_CELLS="$(HOLD_DONT_USE)" do-5_2_route do-5_3_fillcell
	$(route_eco)
	$(ORFS) DONT_USE_CELLS="$(HOLD_DONT_USE)" do-5_route.sdc

route: grt $(ROUTE_ODB)

$(FINAL_ODB): $(FINAL_INPUTS) $(ROUTE_ODB)
	$(ORFS) clean_finish
	$(ORFS) DONT_USE_CELLS="$(HOLD_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) do-gds

final: route $(FINAL_GDS)
	set -o pipefail; $(MAKE) --no-print-directory flow-report 2>&1 | tee $(REPORTS)/rse_final.txt

gds: final

# Figures of the routed design: setup and hold at SS and FF in each mode,
# one corner a session, with the extracted parasitics; global-route
# overflow and the detailed router's violations
flow-report:
	@for corner in slow fast; do for mode in func shift; do \
	  RSE_STAGE=final RSE_CORNER=$$corner RSE_MODE=$$mode $(OPENROAD_RUN) flow/rse_report.tcl 2>&1 | grep -E '^final' || exit 1; \
	done; done
	@echo "final: global route resource, demand, usage, overflow (H / V / total):" \
	  $$(grep -A12 'Final congestion report' $(LOGS)/5_1_grt.log | grep '^Total' | tail -1)
	@echo "final: detailed route violations: $$(grep 'Number of violations' $(LOGS)/5_2_route.log | tail -1 | sed 's/.*= //; s/[.]$$//')"

# Picture of the routed design (runs/rse_final.png is a copy)
picture: $(FINAL_ODB)
	set -o pipefail; $(OPENROAD_RUN) flow/rse_picture.tcl 2>&1 | grep '^final'
	convert $(REPORTS)/rse_final.png -colors 64 $(REPORTS)/rse_final_small.png

# Scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_OUT ?= $(BUILD)/scan_shift/$(VARIANT)
scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(RESULTS)/rse_scan_chains.txt $(SCAN_OUT)

# Sign-off from a clean checkout: every stage to GDS, the sign-off command,
# then the project's own checks, each a make target in SIGNOFF_SCRIPTS, and
# last ECO 1 on the routed database and ECO 2 on ECO 1's, each with its own
# sign-off and checks.
# A failed verdict does not stop the checks; the target fails at the end.
SIGNOFF_OUT := $(BUILD)/signoff/rse
SIGNOFF_SCRIPTS ?= scan-shift project-checks handoff handoff-bad

.PHONY: signoff
signoff: final
	@status=0; \
	signoff run signoff/rse.toml -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	exit $$status
