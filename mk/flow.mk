# Physical design of rse on the reduced ASAP7 stack

FLOW_HOME ?= /opt/orfs/flow
KIT := $(BUILD)/kit
KIT_STAMP := $(KIT)/asap7/.built
FLOW_WORK := $(BUILD)/flow
VARIANT ?= base
RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
SDC ?= $(ROOT)/constraints/func.sdc

# DFFHQx4 has no scan twin, so Yosys must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the list goes on the command line. Synthesis maps
# to LVT alone; later stages may swap critical cells to SLVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# The flow copies its SDC into the results folder, and func.sdc finds
# common.sdc next to itself, so the flow gets a file that sources it.
FLOW_SDC := $(FLOW_WORK)/$(VARIANT).sdc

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

.PHONY: kit synth floorplan place check

kit: $(KIT_STAMP)

$(KIT_STAMP): scripts/make_kit.tcl
	tclsh scripts/make_kit.tcl $(KIT)
	touch $@

$(FLOW_SDC): $(SDC)
	mkdir -p $(dir $@)
	echo "source $(SDC)" > $@

# The flow scripts do not track the rse hooks, so a changed hook clears
# the stages that run it.
FLOW_FILES := $(wildcard $(ROOT)/flow/*.tcl) $(ROOT)/flow/rse_setup.mk
SYNTH_ODB := $(RESULTS)/1_synth.odb
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
PLACE_ODB := $(RESULTS)/3_place.odb

$(SYNTH_ODB): $(KIT_STAMP) $(FLOW_SDC) $(RTL) $(ROOT)/flow/rse_setup.mk
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	set -o pipefail; RSE_STAGE=synth $(OPENROAD_RUN) flow/rse_report.tcl 2>&1 | tee $(REPORTS)/rse_synth.txt

synth: $(SYNTH_ODB)

$(FLOORPLAN_ODB): $(SYNTH_ODB) $(FLOW_FILES) $(KIT_STAMP)
	$(ORFS) clean_floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

floorplan: synth $(FLOORPLAN_ODB)
	set -o pipefail; RSE_STAGE=floorplan $(OPENROAD_RUN) flow/rse_checks.tcl 2>&1 | tee $(LOGS)/rse_checks_floorplan.log

$(PLACE_ODB): $(FLOORPLAN_ODB) $(FLOW_FILES)
	$(ORFS) clean_place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" place

place: floorplan $(PLACE_ODB)
	set -o pipefail; RSE_STAGE=place $(OPENROAD_RUN) flow/rse_checks.tcl 2>&1 | tee $(LOGS)/rse_checks_place.log
	set -o pipefail; RSE_STAGE=place $(OPENROAD_RUN) flow/rse_report.tcl 2>&1 | tee $(REPORTS)/rse_place.txt

check:
	set -o pipefail; RSE_ODB=$(PLACE_ODB) $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
