# The project's own checks of what the sign-off command does not measure

CHECKS_OUT := $(BUILD)/checks
CHECKS_BAD := $(CHECKS_OUT)/bad
CHECK_RESULTS = $(RESULTS)
CHECK_ROUTED = $(CHECK_RESULTS)/6_final.odb
CHECK_CLOCK_TREE = $(CHECK_ROUTED)
CHECK_FLOORPLAN = $(CHECK_RESULTS)/2_1_floorplan.odb
CHECK_GDS = $(CHECK_RESULTS)/6_final.gds
CHECK_FEED_SITES = $(CHECK_RESULTS)/rse_feed_sites.txt
CHECK_KIT = $(BUILD)/kit/asap7
PYTHON_EXE ?= python3

# Tools are pinned to four threads so that runs repeat
CHECK_OPENROAD = RSE_ROOT=$(ROOT) RSE_CONSTRAINTS=$(CONSTRAINTS) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit

# make signoff runs these after the command. Each check-NAME-bad target runs
# its check on a broken run-time copy under build/checks/bad and passes only
# when the check fails there.
PROJECT_CHECKS := check-m7-reserved check-gds-layers check-slvt-share check-utilization \
                  check-port-clocks check-feed-points check-x-after-reset check-targets check-supply-layers \
                  check-release-targets
PROJECT_CHECKS_BAD := $(addsuffix -bad,$(PROJECT_CHECKS))

.PHONY: check-bad project-checks project-checks-bad $(PROJECT_CHECKS) $(PROJECT_CHECKS_BAD)

# Every check runs, and the list fails if any of them failed
project-checks:
	@failed=""; \
	for target in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks: FAIL:$$failed"; exit 1; fi; \
	echo "project checks: PASS"

project-checks-bad:
	@failed=""; \
	for target in $(PROJECT_CHECKS_BAD); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks on bad inputs: FAIL:$$failed"; exit 1; fi; \
	echo "project checks on bad inputs: every check failed, as it must"

# $(call run_check,NAME,COMMAND): the check's own lines on the console, the
# whole output in build/checks/NAME.log. A check that dies without its
# verdict still fails, with a line that says so.
define run_check
	@mkdir -p $(CHECKS_OUT)
	@{ $(2); } > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
	grep "^$(1): " $(CHECKS_OUT)/$(1).log; \
	if [ $$status -ne 0 ]; then \
	  grep -q "^$(1): FAIL" $(CHECKS_OUT)/$(1).log || echo "$(1): FAIL: exit status $$status, see $(CHECKS_OUT)/$(1).log"; \
	  exit 1; \
	fi; \
	grep -q "^$(1): PASS$$" $(CHECKS_OUT)/$(1).log || { echo "$(1): FAIL: no verdict, see $(CHECKS_OUT)/$(1).log"; exit 1; }
endef

# $(call expect_fail,NAME,PLANT,COMMAND): PLANT writes the bad copy, and
# COMMAND must then end in the check's own FAIL verdict. A check that
# merely cannot run does not count.
define expect_fail
	@mkdir -p $(CHECKS_BAD)
	@{ $(2); } > $(CHECKS_BAD)/$(1)_plant.log 2>&1 || { grep "^$(1): " $(CHECKS_BAD)/$(1)_plant.log; echo "$(1): the bad copy was not made, see $(CHECKS_BAD)/$(1)_plant.log"; exit 1; }
	@grep "^$(1): planted" $(CHECKS_BAD)/$(1)_plant.log || true
	@{ $(3); } > $(CHECKS_BAD)/$(1).log 2>&1; status=$$?; \
	grep "^$(1): " $(CHECKS_BAD)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q "^$(1): FAIL$$" $(CHECKS_BAD)/$(1).log; then \
	  echo "$(1): failed on the bad input, as it must"; \
	else \
	  echo "$(1): FAIL: the check did not fail on the bad input, see $(CHECKS_BAD)/$(1).log"; \
	  exit 1; \
	fi
endef

# Reserved M7 tracks on the routed database
check-m7-reserved:
	$(call run_check,check_m7_reserved,RSE_ODB=$(CHECK_ROUTED) $(CHECK_OPENROAD) scripts/check_m7_reserved.tcl)

check-m7-reserved-bad:
	$(call expect_fail,check_m7_reserved,\
	  RSE_ODB=$(CHECK_ROUTED) RSE_PLANT=$(CHECKS_BAD)/m7_reserved.odb $(CHECK_OPENROAD) scripts/check_m7_reserved.tcl,\
	  RSE_ODB=$(CHECKS_BAD)/m7_reserved.odb $(CHECK_OPENROAD) scripts/check_m7_reserved.tcl)

# Supply shapes: M1 rails, M5 to M7 straps and the stacks' landing metal.
# CI runs it on the placed database, make signoff on the routed one.
SUPPLY_ODB ?= $(CHECK_ROUTED)

check-supply-layers:
	$(call run_check,check_supply_layers,RSE_ODB=$(SUPPLY_ODB) $(CHECK_OPENROAD) scripts/check_supply_layers.tcl)

check-supply-layers-bad:
	$(call expect_fail,check_supply_layers,\
	  RSE_ODB=$(SUPPLY_ODB) RSE_PLANT=$(CHECKS_BAD)/supply_layers.odb $(CHECK_OPENROAD) scripts/check_supply_layers.tcl,\
	  RSE_ODB=$(CHECKS_BAD)/supply_layers.odb $(CHECK_OPENROAD) scripts/check_supply_layers.tcl)

# Nothing above M7 in the routed GDS
check-gds-layers:
	$(call run_check,check_gds_layers,$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(CHECK_GDS) --kit $(CHECK_KIT))

check-gds-layers-bad:
	$(call expect_fail,check_gds_layers,\
	  $(PYTHON_EXE) scripts/check_gds_layers.py --gds $(CHECK_GDS) --kit $(CHECK_KIT) --plant $(CHECKS_BAD)/gds_layers.gds,\
	  $(PYTHON_EXE) scripts/check_gds_layers.py --gds $(CHECKS_BAD)/gds_layers.gds --kit $(CHECK_KIT))

# SLVT share of the placed cells
check-slvt-share:
	$(call run_check,check_slvt_share,RSE_ODB=$(CHECK_ROUTED) $(CHECK_OPENROAD) scripts/check_slvt_share.tcl)

check-slvt-share-bad:
	$(call expect_fail,check_slvt_share,\
	  RSE_ODB=$(CHECK_ROUTED) RSE_PLANT=$(CHECKS_BAD)/slvt_share.odb $(CHECK_OPENROAD) scripts/check_slvt_share.tcl,\
	  RSE_ODB=$(CHECKS_BAD)/slvt_share.odb $(CHECK_OPENROAD) scripts/check_slvt_share.tcl)

# Outline and utilization
check-utilization:
	$(call run_check,check_utilization,\
	  RSE_FLOORPLAN_ODB=$(CHECK_FLOORPLAN) RSE_ODB=$(CHECK_ROUTED) $(CHECK_OPENROAD) scripts/check_utilization.tcl)

check-utilization-bad:
	$(call expect_fail,check_utilization,\
	  RSE_ODB=$(CHECK_ROUTED) RSE_PLANT=$(CHECKS_BAD)/utilization.odb $(CHECK_OPENROAD) scripts/check_utilization.tcl,\
	  RSE_FLOORPLAN_ODB=$(CHECK_FLOORPLAN) RSE_ODB=$(CHECKS_BAD)/utilization.odb $(CHECK_OPENROAD) scripts/check_utilization.tcl)

# Clock arrival at the port registers
check-port-clocks:
	$(call run_check,check_port_clocks,\
	  RSE_PLATFORM=$(CHECK_KIT) RSE_ODB=$(CHECK_CLOCK_TREE) $(CHECK_OPENROAD) scripts/check_port_clocks.tcl)

check-port-clocks-bad:
	$(call expect_fail,check_port_clocks,\
	  RSE_PLATFORM=$(CHECK_KIT) RSE_ODB=$(CHECK_CLOCK_TREE) RSE_PLANT=$(CHECKS_BAD)/port_clocks.odb \
	    $(CHECK_OPENROAD) scripts/check_port_clocks.tcl,\
	  RSE_PLATFORM=$(CHECK_KIT) RSE_ODB=$(CHECKS_BAD)/port_clocks.odb $(CHECK_OPENROAD) scripts/check_port_clocks.tcl)

# M7 feed-point list against the supply pins of an abstract of the database
check-feed-points:
	$(call run_check,check_feed_points,\
	  RSE_ODB=$(CHECK_ROUTED) RSE_FEED_SITES=$(CHECK_FEED_SITES) RSE_ABSTRACT=$(CHECKS_OUT)/rse_abstract.lef \
	    $(CHECK_OPENROAD) scripts/check_feed_points.tcl)

check-feed-points-bad:
	$(call expect_fail,check_feed_points,\
	  RSE_FEED_SITES=$(CHECK_FEED_SITES) RSE_PLANT=$(CHECKS_BAD)/feed_sites.txt $(CHECK_OPENROAD) scripts/check_feed_points.tcl,\
	  RSE_ODB=$(CHECK_ROUTED) RSE_FEED_SITES=$(CHECKS_BAD)/feed_sites.txt RSE_ABSTRACT=$(CHECKS_BAD)/rse_abstract.lef \
	    $(CHECK_OPENROAD) scripts/check_feed_points.tcl)

# No control output X after a reset, in Icarus on the RTL
# CHECK_RTL_ROOT names a folder with another copy of rtl/, such as an ECO's
CHECK_RTL_ROOT ?=
CHECK_X_RTL = $(if $(CHECK_RTL_ROOT),--rtl-root $(CHECK_RTL_ROOT))

check-x-after-reset:
	$(call run_check,check_x_after_reset,$(PYTHON_EXE) scripts/check_x_after_reset.py $(CHECK_X_RTL) --out $(CHECKS_OUT)/x_after_reset)

check-x-after-reset-bad:
	$(call expect_fail,check_x_after_reset,true,\
	  $(PYTHON_EXE) scripts/check_x_after_reset.py $(CHECK_X_RTL) --bad-copy --out $(CHECKS_BAD)/x_after_reset)

# Scan chains, clock gating and macros
check-targets:
	$(call run_check,check_targets,RSE_ODB=$(CHECK_ROUTED) $(CHECK_OPENROAD) scripts/check_targets.tcl)

check-targets-bad:
	$(call expect_fail,check_targets,\
	  RSE_ODB=$(CHECK_ROUTED) RSE_PLANT=$(CHECKS_BAD)/targets.odb $(CHECK_OPENROAD) scripts/check_targets.tcl,\
	  RSE_ODB=$(CHECKS_BAD)/targets.odb $(CHECK_OPENROAD) scripts/check_targets.tcl)

# The floorplan check on a copy with one filter macro facing the wrong way:
# passes only when the check fails there
check-bad:
	mkdir -p $(BUILD)/checks/bad
	RSE_ODB=$(PLACE_ODB) RSE_PLANT=$(BUILD)/checks/bad/floorplan_flipped.odb $(OPENROAD_RUN) tests/cases/flip_macro.tcl
	RSE_ODB=$(BUILD)/checks/bad/floorplan_flipped.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BUILD)/checks/bad/check_floorplan.log 2>&1; \
	status=$$?; grep "^check_floorplan: FAIL" $(BUILD)/checks/bad/check_floorplan.log | head -5; \
	if [ $$status -ne 0 ] && grep -q "^check_floorplan: FAIL" $(BUILD)/checks/bad/check_floorplan.log; then \
	  echo "check_floorplan: failed on the bad input, as it must"; \
	else \
	  echo "check_floorplan: did not fail on the bad input"; exit 1; \
	fi

# Hold-repair cells of the routed netlist. The bad copy carries 1,501 more.
# The power outside the register files is a goal of the sign-off command.
CHECK_FINAL_NETLIST = $(CHECK_RESULTS)/6_final.v
CHECK_RELEASE = python3 scripts/check_release_targets.py

check-release-targets:
	$(call run_check,check_release_targets,$(CHECK_RELEASE) $(CHECK_FINAL_NETLIST))

check-release-targets-bad:
	$(call expect_fail,check_release_targets,\
	  python3 scripts/plant_bad_copy.py hold_cells $(CHECK_FINAL_NETLIST) $(CHECKS_BAD)/hold_cells.v,\
	  $(CHECK_RELEASE) $(CHECKS_BAD)/hold_cells.v)

# No SLVT cell in the synthesized netlist, since synthesis maps to LVT alone
CHECK_NETLIST = $(CHECK_RESULTS)/1_2_yosys.v
PROJECT_CHECKS += check-synth-slvt
PROJECT_CHECKS_BAD += check-synth-slvt-bad

.PHONY: check-synth-slvt check-synth-slvt-bad

check-synth-slvt:
	$(call run_check,check_synth_slvt,RSE_NETLIST=$(CHECK_NETLIST) tclsh scripts/check_synth_slvt.tcl)

check-synth-slvt-bad:
	$(call expect_fail,check_synth_slvt,\
	  RSE_NETLIST=$(CHECK_NETLIST) RSE_PLANT=$(CHECKS_BAD)/synth_slvt.v tclsh scripts/check_synth_slvt.tcl,\
	  RSE_NETLIST=$(CHECKS_BAD)/synth_slvt.v tclsh scripts/check_synth_slvt.tcl)
