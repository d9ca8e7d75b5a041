# ECO 2: the core reset synchronized on assertion as well, on the routed
# release 1.2 database (ECO 1's)
#
# The sources of release 1.2 stay as they are. make copies rtl/, tb/,
# constraints/ and tests/ under build/eco2/src and applies ECO 1's patches
# and then those in eco/eco2 to the copy.

ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(addprefix $(ROOT)/eco/eco2/,rtl.patch tb.patch constraints.patch tests.patch)
ECO2_RUNS := $(ECO1_RUNS)

.PHONY: eco2-src eco2-sim

eco2-src: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: $(ECO2_PATCHES) $(ECO2_RUNS) $(ROOT)/eco/eco1/design.jq $(ROOT)/design.json $(RTL) \
    $(wildcard $(ROOT)/tb/*) $(wildcard $(ROOT)/constraints/*) $(wildcard $(ROOT)/tests/cases/*)
	$(call eco_src,$(ECO2_SRC),$(ECO2_PATCHES),$(ECO2_RUNS))

eco2-sim: $(ECO2_SRC)/design.json
	$(call eco_sim,$(ECO2),$(ECO2_SRC))

# Synthesis of the patched RTL by the frozen synthesis step, for the
# equivalence check of the ECO's netlist
ECO2_FLOW := $(ECO2)/flow
ECO2_RESULTS := $(ECO2_FLOW)/results/asap7/rse/base

.PHONY: eco2-synth
eco2-synth: eco2-src
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO2_FLOW) RTL="$$(ls $(ECO2_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# ECO stage
# It starts from release 1.2's routed database and parasitics, rewires the
# two synchronizer flops, routes the three rewired nets around every other
# net's wiring, checks timing and writes 6_1_fill.odb of the ECO's flow
# folder, which the flow's final report and GDS steps finish.
ECO2_START := $(ECO1_RESULTS)
ECO2_STAMP := $(ECO2_FLOW)/stamps/eco2.sha256
ECO2_SCRIPTS := $(addprefix $(ROOT)/flow/,rse_eco2.tcl rse_eco2_route.sh rse_eco2_timing.tcl rse_eco2_finish.tcl \
  rse_eco1_lib.tcl rse_eco1_route.tcl rse_eco1_extract.tcl) $(ROOT)/scripts/eco_route_def.py
ECO2_WORK := $(ECO2_RESULTS)/eco2
ECO2_ENV = RSE_DONT_USE="$(HOLD_DONT_USE)" RSE_ECO2_WORK=$(ECO2_WORK)

.PHONY: eco2 eco2-layout

eco2: eco2-synth eco1
	@for file in 6_final.odb 6_final.spef rse_scan_chains.txt rse_feed_sites.txt 5_route.sdc 6_1_fill.sdc clock_period.txt; do \
	  test -s $(ECO2_START)/$$file || { echo "eco2: $(ECO2_START)/$$file is missing, run make eco1"; exit 1; }; \
	done
	$(MAKE) --no-print-directory eco2-layout FLOW_WORK=$(ECO2_FLOW)

$(ECO2_STAMP): FORCE
	@mkdir -p $(@D)
	@{ echo 'dont_use $(HOLD_DONT_USE)' && \
	  sha256sum $(patsubst $(ROOT)/%,%,$(ECO2_START)/6_final.odb $(ECO2_START)/6_final.spef $(ECO2_SCRIPTS) $(FLOW_LIB)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

eco2-layout: $(ECO2_RESULTS)/eco2.done

$(ECO2_RESULTS)/eco2.done: $(ECO2_STAMP)
	rm -rf $@ $(ECO2_RESULTS)/6_* $(ECO2_WORK) && mkdir -p $(ECO2_WORK) $(LOGS)
	set -o pipefail; $(ECO2_ENV) RSE_ECO2_INPUT=$(ECO2_START)/6_final.odb RSE_ECO2_SPEF=$(ECO2_START)/6_final.spef \
	  RSE_ECO2_CHANGES=$(ECO2_RESULTS)/eco2_changes.tsv $(OPENROAD_RUN) flow/rse_eco2.tcl 2>&1 | tee $(LOGS)/7_eco2_edit.log
	set -o pipefail; RSE_ROOT=$(ROOT) RSE_PLATFORM=$(KIT)/asap7 RSE_THREADS=$(THREADS) \
	  flow/rse_eco2_route.sh $(ECO2_WORK)/eco2_placed.def $(ECO2_WORK)/eco2_nets.txt $(ECO2_WORK)/eco2_routed.def \
	  2>&1 | tee $(LOGS)/7_eco2_route.log
	set -o pipefail; $(ECO2_ENV) RSE_ECO1_DEF=$(ECO2_WORK)/eco2_routed.def RSE_ECO1_SPEF=$(ECO2_WORK)/eco2_routed.spef \
	  $(OPENROAD_RUN) flow/rse_eco1_extract.tcl 2>&1 | tee $(LOGS)/7_eco2_extract.log
	set -o pipefail; $(ECO2_ENV) RSE_ECO2_DEF=$(ECO2_WORK)/eco2_routed.def RSE_ECO2_SPEF=$(ECO2_WORK)/eco2_routed.spef \
	  $(OPENROAD_RUN) flow/rse_eco2_timing.tcl 2>&1 | tee $(LOGS)/7_eco2_timing.log
	python3 scripts/eco_route_def.py pins --def $(ECO2_WORK)/eco2_routed.def --nets $(ECO2_WORK)/eco2_port_order.txt \
	  --out $(ECO2_WORK)/eco2_final.def
	set -o pipefail; $(ECO2_ENV) RSE_ECO2_DEF=$(ECO2_WORK)/eco2_final.def RSE_ECO2_OUTPUT=$(ECO2_RESULTS)/6_1_fill.odb \
	  $(OPENROAD_RUN) flow/rse_eco2_finish.tcl 2>&1 | tee $(LOGS)/7_eco2_finish.log
	cp $(addprefix $(ECO2_START)/,5_route.sdc 6_1_fill.sdc rse_feed_sites.txt rse_scan_chains.txt clock_period.txt) \
	  $(ECO2_RESULTS)/
	$(ORFS) DONT_USE_CELLS="$(HOLD_DONT_USE)" do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

# Sign-off of the ECO: the command on signoff/rse_eco2.toml, then the
# project's checks on the ECO's database, netlist, patched RTL and
# constraints, the ECO's hand-off views, and its abstract against release
# 1.2's
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/rse_eco2
ECO2_CHECKS := $(ECO2)/checks
ECO2_ON = FLOW_WORK=$(ECO2_FLOW) CHECKS_OUT=$(ECO2_CHECKS) CHECK_FLOORPLAN=$(ECO1_FROZEN)/2_1_floorplan.odb \
  CHECK_RTL_ROOT=$(ECO2_SRC) CONSTRAINTS=$(ECO2_SRC)/constraints SCAN_OUT=$(ECO2)/scan_shift HANDOFF=$(ECO2)/handoff \
  SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT)

.PHONY: eco2-signoff eco2-checks check-eco2-lef check-eco2-lef-bad

eco2-signoff: eco2
	@status=0; \
	signoff run signoff/rse_eco2.toml -j $(THREADS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

eco2-checks:
	@status=0; \
	for target in scan-shift project-checks project-checks-bad handoff handoff-bad; do \
	  $(MAKE) --no-print-directory $$target $(ECO2_ON) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-eco2-lef check-eco2-lef-bad CHECKS_OUT=$(ECO2_CHECKS) || status=1; \
	exit $$status

# The ECO's abstract against release 1.2's: the header, the pins and the
# M1 and M7 obstructions must be equal (doc/plan.rst, ECO 2). The bad copy
# has one M7 obstruction more.
ECO2_LEF_PARTS := header,pins,M1,M7

check-eco2-lef:
	@test -s $(ECO1)/handoff/rse.lef || $(MAKE) --no-print-directory handoff $(ECO1_ON)
	$(call run_check,check_eco_lef,python3 scripts/check_eco_lef.py --release $(ECO1)/handoff/rse.lef \
	  --eco $(ECO2)/handoff/rse.lef --parts $(ECO2_LEF_PARTS))

check-eco2-lef-bad:
	$(call expect_fail,check_eco_lef,\
	  python3 scripts/check_eco_lef.py --release $(ECO1)/handoff/rse.lef --eco $(ECO2)/handoff/rse.lef \
	    --plant $(CHECKS_BAD)/eco2_rse.lef,\
	  python3 scripts/check_eco_lef.py --release $(ECO1)/handoff/rse.lef --eco $(CHECKS_BAD)/eco2_rse.lef \
	    --parts $(ECO2_LEF_PARTS))

# Picture of the ECO's database around the synchronizer, the three rewired
# nets drawn over it from the routed DEF (runs/rse_eco2.png is a copy)
.PHONY: eco2-picture
eco2-picture: $(ECO2_RESULTS)/eco2.done
	set -o pipefail; RSE_ECO2_ODB=$(ECO2_RESULTS)/6_final.odb RSE_ECO2_CHANGES=$(ECO2_RESULTS)/eco2_changes.tsv \
	  RSE_ECO2_IMAGE=$(ECO2)/rse_eco2_plain.png RSE_ECO2_WINDOW=$(ECO2)/rse_eco2_window.txt \
	  $(OPENROAD_RUN) flow/rse_eco2_picture.tcl 2>&1 | grep '^eco2'
	python3 scripts/eco2_picture_marks.py --def $(ECO2_WORK)/eco2_final.def --nets $(ECO2_WORK)/eco2_nets.txt \
	  --lef $(KIT)/asap7/lef/asap7_tech_1x_201209.lef --window $$(head -1 $(ECO2)/rse_eco2_window.txt | cut -d' ' -f1) \
	  --resolution $$(head -1 $(ECO2)/rse_eco2_window.txt | cut -d' ' -f2) --out $(ECO2)/rse_eco2_marks.mvg
	convert $(ECO2)/rse_eco2_plain.png -fill white -colorize 55% \
	  -draw "$$(cat $(ECO2)/rse_eco2_marks.mvg; tail -n +2 $(ECO2)/rse_eco2_window.txt)" -colors 64 $(ECO2)/rse_eco2.png
