# ECO 1: CTRL.REPORT_ALL on the routed release 1.1 database
#
# The frozen design's sources stay as they are. make copies them under
# build/eco1/src, applies the patches in eco/eco1 to the copy and writes a
# design.json that names the copy, for the ECO's sign-off configuration.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(addprefix $(ROOT)/eco/eco1/,rtl.patch tb.patch)
ECO1_RUNS := $(ROOT)/eco/eco1/bench_runs.txt

.PHONY: eco1-src eco1-sim

eco1-src: $(ECO1_SRC)/design.json

# $(call eco_src,FOLDER,PATCHES,RUNS): the copy of rtl/, tb/, constraints/
# and tests/ with the patches applied in order, and its design.json with the
# bench runs of the files RUNS
define eco_src
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/constraints $(ROOT)/tests $(1)/
	for patch in $(2); do test -s $$patch && patch -s -p1 -d $(1) < $$patch || exit 1; done
	cat $(3) > $(1)/bench_runs.txt
	jq --arg src $(patsubst $(ROOT)/%,%,$(1)) --rawfile runs $(1)/bench_runs.txt -f $(ROOT)/eco/eco1/design.jq \
	  $(ROOT)/design.json > $(1)/design.json.part
	mv $(1)/design.json.part $(1)/design.json
endef

# $(call eco_sim,FOLDER,SOURCES): the testbench on the patched RTL, every run
# of the patched design.json
define eco_sim
	SIM_TB_DIR=$(2)/tb scripts/sim_bench.sh $(1)/tb $(2)/rtl \
	  $$(jq -r '.bench.plusargs[] | sub("^\\+"; "") | gsub(" \\+"; ",")' $(2)/design.json)
endef

$(ECO1_SRC)/design.json: $(ECO1_PATCHES) $(ECO1_RUNS) $(ROOT)/eco/eco1/design.jq $(ROOT)/design.json $(RTL) \
    $(wildcard $(ROOT)/tb/*) $(wildcard $(ROOT)/constraints/*) $(wildcard $(ROOT)/tests/cases/*)
	$(call eco_src,$(ECO1_SRC),$(ECO1_PATCHES),$(ECO1_RUNS))

eco1-sim: $(ECO1_SRC)/design.json
	$(call eco_sim,$(ECO1),$(ECO1_SRC))

# Synthesis of the patched RTL by the frozen synthesis step, in a flow
# folder of its own
ECO1_FLOW := $(ECO1)/flow
ECO1_SYNTH := $(ECO1_FLOW)/results/asap7/rse/base/1_2_yosys.v

.PHONY: eco1-synth
eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO1_FLOW) RTL="$$(ls $(ECO1_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# ECO stage
# The frozen release's routed database, parasitics, netlist and chains are
# read from its own results folder. The stage writes 6_1_fill.odb of the
# ECO's flow folder, which the flow's final report and GDS steps finish.
ECO1_FROZEN := $(BUILD)/flow/results/asap7/rse/base
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/rse/base
ECO1_HOLD_MARGIN := 5
# Frozen endpoints below this hold slack at FF (release 1.1 had 1.1 ps at
# least) get a delay cell too: the second routing step and the delay cells'
# own wires moved hold by up to 1 ps
ECO1_HOLD_FLOOR := 1
ECO1_SETUP_MARGIN := 35
ECO1_STAMP := $(ECO1_FLOW)/stamps/eco1.sha256
ECO1_SCRIPTS := $(addprefix $(ROOT)/flow/,rse_eco1.tcl rse_eco1_lib.tcl rse_eco1_route.sh rse_eco1_route.tcl rse_eco1_extract.tcl \
  rse_eco1_repair.tcl rse_eco1_fill.tcl) \
  $(addprefix $(ROOT)/scripts/,eco_cones.py eco_route_def.py)

.PHONY: eco1 eco1-layout

eco1: eco1-synth
	@for file in 6_final.odb 6_final.spef 6_final.v 1_2_yosys.v rse_scan_chains.txt rse_feed_sites.txt 5_route.sdc 6_1_fill.sdc; do \
	  test -s $(ECO1_FROZEN)/$$file || { echo "eco1: $(ECO1_FROZEN)/$$file is missing, run make final"; exit 1; }; \
	done
	$(MAKE) --no-print-directory eco1-layout FLOW_WORK=$(ECO1_FLOW)

# The stage runs again when the text of any input changes
$(ECO1_STAMP): FORCE
	@mkdir -p $(@D)
	@{ echo 'margins $(ECO1_HOLD_MARGIN) $(ECO1_HOLD_FLOOR) $(ECO1_SETUP_MARGIN)' 'dont_use $(HOLD_DONT_USE)' && \
	  sha256sum $(patsubst $(ROOT)/%,%,$(ECO1_FROZEN)/6_final.odb $(ECO1_FROZEN)/6_final.spef $(ECO1_FROZEN)/1_2_yosys.v \
	    $(ECO1_SYNTH) $(ECO1_FROZEN)/rse_scan_chains.txt $(ECO1_SCRIPTS) $(FLOW_LIB)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

eco1-layout: $(ECO1_RESULTS)/eco1.done

ECO1_WORK := $(ECO1_RESULTS)/eco1
ECO1_ENV = RSE_DONT_USE="$(HOLD_DONT_USE)" RSE_FILL_CELLS="$(ECO_FILL_CELLS)" RSE_ECO1_WORK=$(ECO1_WORK) \
  RSE_ECO1_CHANGES=$(ECO1_RESULTS)/eco1_changes.tsv
ECO1_TECH_LEF = $(KIT)/asap7/lef/asap7_tech_1x_201209.lef

# $(call eco1_route,DEF,NETS,ROUTED): the changed nets of a DEF routed in
# rounds around the held wiring of every other net (flow/rse_eco1_route.sh)
define eco1_route
	set -o pipefail; RSE_ROOT=$(ROOT) RSE_PLATFORM=$(KIT)/asap7 RSE_THREADS=$(THREADS) RSE_ECO1_CHANGES=$(ECO1_RESULTS)/eco1_changes.tsv \
	  flow/rse_eco1_route.sh $(ECO1_WORK)/$(1) $(ECO1_WORK)/$(2) $(ECO1_WORK)/$(3).def $(ECO1_WORK)/$(3)_nets.txt \
	  2>&1 | tee $(LOGS)/7_eco1_$(3).log
endef

$(ECO1_RESULTS)/eco1.done: $(ECO1_STAMP)
	rm -rf $@ $(ECO1_RESULTS)/6_* $(ECO1_WORK) && mkdir -p $(ECO1_WORK) $(LOGS)
	set -o pipefail; python3 scripts/eco_cones.py --old $(ECO1_FROZEN)/1_2_yosys.v --new $(ECO1_SYNTH) \
	  --liberty $(KIT)/asap7/lib/NLDM --out $(ECO1_RESULTS)/eco1_patch.tcl 2>&1 | tee $(LOGS)/7_eco1_cones.log
	set -o pipefail; $(ECO1_ENV) RSE_ECO1_INPUT=$(ECO1_FROZEN)/6_final.odb RSE_ECO1_SPEF=$(ECO1_FROZEN)/6_final.spef \
	  RSE_ECO1_PATCH=$(ECO1_RESULTS)/eco1_patch.tcl \
	  RSE_ECO1_CHAINS_IN=$(ECO1_FROZEN)/rse_scan_chains.txt RSE_ECO1_CHAINS_OUT=$(ECO1_RESULTS)/rse_scan_chains.txt \
	  $(OPENROAD_RUN) flow/rse_eco1.tcl 2>&1 | tee $(LOGS)/7_eco1_edit.log
	$(call eco1_route,eco1_placed.def,eco1_nets_1.txt,eco1_routed_1)
	set -o pipefail; $(ECO1_ENV) RSE_ECO1_DEF=$(ECO1_WORK)/eco1_routed_1.def RSE_ECO1_SPEF=$(ECO1_WORK)/eco1_routed_1.spef \
	  $(OPENROAD_RUN) flow/rse_eco1_extract.tcl 2>&1 | tee $(LOGS)/7_eco1_extract.log
	set -o pipefail; $(ECO1_ENV) RSE_ECO1_DEF=$(ECO1_WORK)/eco1_routed_1.def RSE_ECO1_SPEF=$(ECO1_WORK)/eco1_routed_1.spef \
	  RSE_ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) RSE_ECO1_HOLD_FLOOR=$(ECO1_HOLD_FLOOR) RSE_ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	  $(OPENROAD_RUN) flow/rse_eco1_repair.tcl 2>&1 | tee $(LOGS)/7_eco1_repair.log
	if [ -s $(ECO1_WORK)/eco1_nets_2.txt ]; then \
	  $(MAKE) --no-print-directory eco1-route-2 FLOW_WORK=$(FLOW_WORK); \
	else \
	  cp $(ECO1_WORK)/eco1_repaired.def $(ECO1_WORK)/eco1_routed_2.def; \
	fi
	python3 scripts/eco_route_def.py pins --def $(ECO1_WORK)/eco1_routed_2.def --nets $(ECO1_WORK)/eco1_port_order.txt \
	  --out $(ECO1_WORK)/eco1_final.def
	set -o pipefail; $(ECO1_ENV) RSE_ECO1_DEF=$(ECO1_WORK)/eco1_final.def RSE_ECO1_OUTPUT=$(ECO1_RESULTS)/6_1_fill.odb \
	  $(OPENROAD_RUN) flow/rse_eco1_fill.tcl 2>&1 | tee $(LOGS)/7_eco1_fill.log
	cp $(ECO1_FROZEN)/5_route.sdc $(ECO1_FROZEN)/6_1_fill.sdc $(ECO1_FROZEN)/rse_feed_sites.txt $(ECO1_FROZEN)/clock_period.txt \
	  $(ECO1_RESULTS)/
	$(ORFS) DONT_USE_CELLS="$(HOLD_DONT_USE)" do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

# The delay cells' nets are routed in rounds of their own around the
# first step's wiring, which stays as it is where it is clear of their
# violations. (Routing each round's nets again from scratch released ever
# more frozen nets: 30 nets, then 140 with 177 violations, then 956.)
.PHONY: eco1-route-2
eco1-route-2:
	$(call eco1_route,eco1_repaired.def,eco1_nets_2.txt,eco1_routed_2)

# Frozen table of the sign-off configuration from the stage's change list
ECO1_FROZEN_TOML := $(ROOT)/signoff/rse_eco1_frozen.toml
ECO1_FROZEN_CHECK = python3 scripts/eco_frozen_toml.py --changes $(ECO1_RESULTS)/eco1_changes.tsv \
  --start $(patsubst $(ROOT)/%,%,$(ECO1_FROZEN))/6_final.odb

.PHONY: eco1-frozen eco1-signoff eco1-checks

eco1-frozen:
	$(ECO1_FROZEN_CHECK) --out $(ECO1_FROZEN_TOML)

# Sign-off of the ECO: the command on signoff/rse_eco1.toml, then the
# project's checks on the ECO's database, netlist and patched RTL, the
# ECO's hand-off views, and the abstract against release 1.1's
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/rse_eco1
ECO1_CHECKS := $(ECO1)/checks
ECO1_ON = FLOW_WORK=$(ECO1_FLOW) CHECKS_OUT=$(ECO1_CHECKS) CHECK_FLOORPLAN=$(ECO1_FROZEN)/2_1_floorplan.odb \
  CHECK_RTL_ROOT=$(ECO1_SRC) SCAN_OUT=$(ECO1)/scan_shift HANDOFF=$(ECO1)/handoff SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT)

eco1-signoff: eco1
	@status=0; \
	signoff run signoff/rse_eco1.toml -j $(THREADS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

eco1-checks:
	@status=0; \
	for target in scan-shift project-checks project-checks-bad handoff handoff-bad; do \
	  $(MAKE) --no-print-directory $$target $(ECO1_ON) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-eco-frozen check-eco-frozen-bad check-eco-lef-bad || status=1; \
	if ! $(MAKE) --no-print-directory check-eco-lef; then \
	  if grep -q '^eco1:check_eco_lef ' signoff/pending; then \
	    echo "check_eco_lef: OPEN: the miss stands in signoff/pending (eco1:check_eco_lef)"; \
	  else \
	    status=1; \
	  fi; \
	fi; \
	exit $$status

.PHONY: check-eco-frozen check-eco-frozen-bad check-eco-lef check-eco-lef-bad

# The stage's change list against the committed frozen table. The bad copy
# of the list names one removed instance more.
check-eco-frozen:
	$(call run_check,check_eco_frozen,$(ECO1_FROZEN_CHECK) --out $(ECO1_FROZEN_TOML) --check)

check-eco-frozen-bad:
	$(call expect_fail,check_eco_frozen,\
	  mkdir -p $(CHECKS_BAD) && cp $(ECO1_RESULTS)/eco1_changes.tsv $(CHECKS_BAD)/eco1_changes.tsv && \
	  printf 'removed\teco1_unlisted\tBUFx2_ASAP7_75t_L\tplanted\n' >> $(CHECKS_BAD)/eco1_changes.tsv && \
	  echo "check_eco_frozen: planted: one instance more in $(CHECKS_BAD)/eco1_changes.tsv",\
	  python3 scripts/eco_frozen_toml.py --changes $(CHECKS_BAD)/eco1_changes.tsv \
	    --start $(patsubst $(ROOT)/%,%,$(ECO1_FROZEN))/6_final.odb --out $(ECO1_FROZEN_TOML) --check)

# The ECO's abstract against release 1.1's, reported by part. A miss that
# stands in signoff/pending under the project's own key eco1:check_eco_lef
# is reported as open and does not fail eco1-checks; its verdict stays FAIL.
check-eco-lef:
	$(call run_check,check_eco_lef,python3 scripts/check_eco_lef.py --release $(HANDOFF)/rse.lef --eco $(ECO1)/handoff/rse.lef)

check-eco-lef-bad:
	$(call expect_fail,check_eco_lef,\
	  python3 scripts/check_eco_lef.py --release $(HANDOFF)/rse.lef --eco $(ECO1)/handoff/rse.lef --plant $(CHECKS_BAD)/eco_rse.lef,\
	  python3 scripts/check_eco_lef.py --release $(HANDOFF)/rse.lef --eco $(CHECKS_BAD)/eco_rse.lef)

# Picture of the ECO's database with its added and resized cells marked
# (runs/rse_eco1.png is a copy)
.PHONY: eco1-picture
eco1-picture: $(ECO1_RESULTS)/eco1.done
	set -o pipefail; RSE_ECO1_ODB=$(ECO1_RESULTS)/6_final.odb RSE_ECO1_CHANGES=$(ECO1_RESULTS)/eco1_changes.tsv \
	  RSE_ECO1_IMAGE=$(ECO1)/rse_eco1_plain.png RSE_ECO1_MARKS=$(ECO1)/rse_eco1_marks.mvg \
	  $(OPENROAD_RUN) flow/rse_eco1_picture.tcl 2>&1 | grep '^eco1'
	convert $(ECO1)/rse_eco1_plain.png -fill none -stroke red -strokewidth 1.5 -draw "$$(cat $(ECO1)/rse_eco1_marks.mvg)" \
	  -colors 64 $(ECO1)/rse_eco1.png
