# Hand-off views of the routed block

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift

# Tools are pinned to four threads so that runs repeat
HANDOFF_ENV = RSE_ROOT=$(ROOT) RSE_CONSTRAINTS=$(CONSTRAINTS) RSE_RESULTS=$(RESULTS) RSE_PLATFORM=$(KIT)/asap7 RSE_HANDOFF=$(HANDOFF) \
  QT_QPA_PLATFORM=offscreen
HANDOFF_OPENROAD = $(HANDOFF_ENV) openroad -no_init -no_splash -threads 4 -exit
HANDOFF_STA = $(HANDOFF_ENV) sta -no_init -no_splash -threads 4 -exit

# The frozen outline as the flow sets it, and sign-off's output folder with
# the IR run whose currents go into the feed-point list and the slacks that
# the hand-off timing must give again
HANDOFF_OUTLINE := $(shell sed -n 's/^export RSE_OUTLINE ?= *//p' $(ROOT)/flow/rse_setup.mk)
HANDOFF_IR ?= $(SIGNOFF_OUT)
HANDOFF_SLACKS ?= $(SIGNOFF_OUT)/report.json

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/rse_$(mode)_%.sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,rse.gds rse.lef rse.v rse_pg.v rse.spef rse_feed_sites.txt \
  $(HANDOFF_CORNERS:%=rse_%.lib)) $(HANDOFF_SDC)
HANDOFF_CHECKS := $(addprefix $(HANDOFF_WORK)/,check_abstract.log check_feed_points.log \
  check_handoff_liberty.log check_handoff_sta.log)

.PHONY: handoff handoff-bad ir-edge-feed

handoff: $(HANDOFF)/manifest.txt
	@grep -h -E '^check_[a-z_0-9]+: ' $(HANDOFF_CHECKS)
	@echo "handoff: views in $(HANDOFF)"

# The stage rules in flow.mk would rebuild the database from synthesis, so
# the views follow the final stage through its SPEF and netlist, which have
# no rule there, and take the database and GDS as they are. The stamp holds
# the results folder, and views from another folder are made again.
HANDOFF_MOVED := $(shell test "$$(cat $(HANDOFF_WORK)/source.stamp 2>/dev/null)" = "$(RESULTS)" || echo handoff-moved)

.PHONY: handoff-moved
handoff-moved: ;
$(HANDOFF_WORK)/source.stamp: $(RESULTS)/6_final.spef $(RESULTS)/6_final.v $(HANDOFF_MOVED)
	@for file in 6_final.odb 6_final.gds rse_feed_sites.txt; do \
	  test -s $(RESULTS)/$$file || { echo "handoff: $(RESULTS)/$$file is missing, run make final"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_WORK)
	echo $(RESULTS) > $@

# Copies
# The GDS dates and the SPEF date line are fixed, so that a rebuild of the
# same commit gives the same checksums.
$(HANDOFF)/rse.gds: $(HANDOFF_WORK)/source.stamp $(ROOT)/scripts/clear_view_stamps.py
	python3 scripts/clear_view_stamps.py $(RESULTS)/6_final.gds $@

$(HANDOFF)/rse.v: $(HANDOFF_WORK)/source.stamp
	cp $(RESULTS)/6_final.v $@

# The extraction rules have one corner, so one SPEF serves every corner
$(HANDOFF)/rse.spef: $(HANDOFF_WORK)/source.stamp $(ROOT)/scripts/clear_view_stamps.py
	python3 scripts/clear_view_stamps.py $(RESULTS)/6_final.spef $@

# Abstract and power-aware netlist
$(HANDOFF)/rse.lef $(HANDOFF)/rse_pg.v &: $(HANDOFF_WORK)/source.stamp $(ROOT)/flow/rse_handoff_abstract.tcl \
    $(ROOT)/flow/rse_grid.tcl
	set -o pipefail; $(HANDOFF_OPENROAD) flow/rse_handoff_abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log

# Feed points with the currents of sign-off's IR run on the same database
$(HANDOFF)/rse_feed_sites.txt: $(HANDOFF_WORK)/source.stamp $(HANDOFF)/rse.lef $(ROOT)/scripts/write_feed_points.tcl \
    $(wildcard $(HANDOFF_IR)/report.json)
	@for file in report.json ir/VDD.current.csv ir/VSS.current.csv layout/final.odb; do \
	  test -s $(HANDOFF_IR)/$$file || { echo "handoff: $(HANDOFF_IR)/$$file is missing, run sign-off's power and ir checks"; exit 1; }; \
	done
	RSE_ROOT=$(ROOT) RSE_FEED_SITES=$(RESULTS)/rse_feed_sites.txt RSE_LEF=$(HANDOFF)/rse.lef RSE_ODB=$(RESULTS)/6_final.odb \
	  RSE_IR=$(HANDOFF_IR) RSE_OUT=$@.part tclsh scripts/write_feed_points.tcl
	mv $@.part $@

# Constraints by mode and corner, rse_MODE_CORNER.sdc
$(HANDOFF_SDC): $(HANDOFF)/rse_%.sdc: $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc \
    $(HANDOFF_WORK)/source.stamp $(ROOT)/flow/rse_handoff_sdc.tcl $(ROOT)/flow/rse_handoff_liberty.tcl
	RSE_MODE=$(word 1,$(subst _, ,$*)) RSE_CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_OPENROAD) flow/rse_handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep '^handoff: ' $(HANDOFF_WORK)/sdc_$*.log

# Timing models from the functional constraints of their corner without
# their drivers, finished with supplies and the outline's area
.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/rse_func_%_model.sdc)
$(HANDOFF_WORK)/rse_func_%_model.sdc: $(HANDOFF)/rse_func_%.sdc
	grep -v '^set_driving_cell ' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF)/rse_%.lib: $(HANDOFF_WORK)/rse_func_%_model.sdc $(HANDOFF_WORK)/source.stamp $(HANDOFF)/rse.lef \
    $(ROOT)/flow/rse_handoff_model.tcl $(ROOT)/flow/rse_handoff_liberty.tcl $(ROOT)/scripts/finish_timing_model.py
	RSE_CORNER=$* RSE_MODEL_SDC=$< $(HANDOFF_OPENROAD) flow/rse_handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	$(PYTHON_EXE) scripts/finish_timing_model.py --model $(HANDOFF_WORK)/rse_$*.model.lib --lef $(HANDOFF)/rse.lef \
	  --source "corner $*, rse_func_$*.sdc without its driving cells" --out $@
	@echo "handoff: $(@F) timing arcs $$(grep -c 'timing()' $@)"

# Checks of the views. A log is kept only when its check passed.
HANDOFF_LEF_CHECK = RSE_ROOT=$(ROOT) RSE_OUTLINE="$(HANDOFF_OUTLINE)" RSE_FEED_SITES=$(HANDOFF)/rse_feed_sites.txt \
  RSE_NETLIST=$(HANDOFF)/rse.v tclsh flow/rse_handoff_lef_check.tcl

$(HANDOFF_WORK)/check_abstract.log: $(HANDOFF)/rse.lef $(HANDOFF)/rse_feed_sites.txt $(HANDOFF)/rse.v \
    $(ROOT)/flow/rse_handoff_lef_check.tcl $(ROOT)/flow/rse_grid.tcl $(ROOT)/flow/rse_setup.mk
	set -o pipefail; RSE_LEF=$< $(HANDOFF_LEF_CHECK) | tee $@.part
	mv $@.part $@

$(HANDOFF_WORK)/check_feed_points.log: $(HANDOFF)/rse.lef $(HANDOFF)/rse_feed_sites.txt $(ROOT)/scripts/check_feed_points.tcl
	set -o pipefail; RSE_ODB= RSE_ABSTRACT=$< RSE_FEED_SITES=$(HANDOFF)/rse_feed_sites.txt \
	  $(HANDOFF_OPENROAD) scripts/check_feed_points.tcl | tee $@.part
	mv $@.part $@

HANDOFF_LIBERTY_CHECK = $(PYTHON_EXE) scripts/check_handoff_liberty.py --kit $(KIT)/asap7 --outline $(HANDOFF_OUTLINE)

$(HANDOFF_WORK)/check_handoff_liberty.log: $(HANDOFF_CORNERS:%=$(HANDOFF)/rse_%.lib) $(ROOT)/scripts/check_handoff_liberty.py \
    $(ROOT)/flow/rse_setup.mk
	rm -f $@.part
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_LIBERTY_CHECK) --corner $$corner --lib $(HANDOFF)/rse_$$corner.lib > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^check_handoff_liberty' $(HANDOFF_WORK)/liberty_$$corner.log | tee -a $@.part; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	mv $@.part $@

# Each mode at SS and FF in OpenSTA alone, from the netlist, SPEF and SDC,
# against sign-off's slacks
$(HANDOFF_WORK)/check_handoff_sta.log: $(HANDOFF)/rse.v $(HANDOFF)/rse.spef $(HANDOFF_SDC) $(HANDOFF_SLACKS) \
    $(ROOT)/flow/rse_handoff_sta.tcl $(ROOT)/flow/rse_handoff_liberty.tcl
	rm -f $@.part
	for corner in slow fast; do for mode in $(HANDOFF_MODES); do \
	  run=$(HANDOFF_WORK)/sta_$${corner}_$$mode; \
	  RSE_CORNER=$$corner RSE_MODE=$$mode RSE_LOG=$$run.sdc.log RSE_SIGNOFF_REPORT=$(HANDOFF_SLACKS) \
	    $(HANDOFF_STA) flow/rse_handoff_sta.tcl > $$run.log 2>&1; \
	  status=$$?; \
	  grep '^check_handoff_sta' $$run.log | tee -a $@.part; \
	  [ $$status -eq 0 ] || exit 1; \
	done; done
	mv $@.part $@

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	cd $(HANDOFF) && for file in $(notdir $(HANDOFF_VIEWS)); do \
	  printf '%-22s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	done > $@

# The checks on broken copies, each of which must fail. make signoff runs
# this after handoff.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_ABSTRACT_FAULTS := class size layer side supply above reserved

handoff-bad: $(HANDOFF)/rse.lef $(HANDOFF)/rse_feed_sites.txt $(HANDOFF)/rse.v $(HANDOFF)/rse.spef \
    $(HANDOFF)/rse_func_slow.sdc $(HANDOFF)/rse_slow.lib
	mkdir -p $(HANDOFF_BAD)
	{ cat $(HANDOFF)/rse_func_slow.sdc; echo 'set_false_path -from [get_pins {no_such_register/CLK}]'; } > $(HANDOFF_BAD)/rse_func.sdc
	RSE_LEF=$(HANDOFF)/rse.lef RSE_PLANT=$(HANDOFF_BAD)/rse.lef $(HANDOFF_LEF_CHECK)
	RSE_FEED_SITES=$(HANDOFF)/rse_feed_sites.txt RSE_PLANT=$(HANDOFF_BAD)/rse_feed_sites.txt \
	  $(HANDOFF_OPENROAD) scripts/check_feed_points.tcl | grep '^check_feed_points'
	$(HANDOFF_LIBERTY_CHECK) --corner slow --lib $(HANDOFF)/rse_slow.lib --plant $(HANDOFF_BAD)/rse_slow.lib
	@status=0; \
	RSE_LEF=$(HANDOFF_BAD)/rse.lef $(HANDOFF_LEF_CHECK) > $(HANDOFF_BAD)/check_abstract.log 2>&1; \
	grep -q '^check_abstract: FAIL$$' $(HANDOFF_BAD)/check_abstract.log || status=1; \
	for fault in $(HANDOFF_ABSTRACT_FAULTS); do \
	  grep -q "^check_abstract: FAIL: $$fault: " $(HANDOFF_BAD)/check_abstract.log \
	    || { echo "handoff-bad: check_abstract did not report the $$fault fault"; status=1; }; \
	done; \
	RSE_ODB= RSE_ABSTRACT=$(HANDOFF)/rse.lef RSE_FEED_SITES=$(HANDOFF_BAD)/rse_feed_sites.txt \
	  $(HANDOFF_OPENROAD) scripts/check_feed_points.tcl > $(HANDOFF_BAD)/check_feed_points.log 2>&1; \
	grep -q '^check_feed_points: FAIL$$' $(HANDOFF_BAD)/check_feed_points.log || status=1; \
	$(HANDOFF_LIBERTY_CHECK) --corner slow --lib $(HANDOFF_BAD)/rse_slow.lib > $(HANDOFF_BAD)/check_handoff_liberty.log 2>&1; \
	grep -q '^check_handoff_liberty: FAIL$$' $(HANDOFF_BAD)/check_handoff_liberty.log || status=1; \
	grep -q 'related_power_pin None' $(HANDOFF_BAD)/check_handoff_liberty.log || status=1; \
	grep -q 'fab_clk has no max_clock_tree_path' $(HANDOFF_BAD)/check_handoff_liberty.log || status=1; \
	RSE_SDC=$(CONSTRAINTS)/func.sdc RSE_CORNER=slow RSE_MODE=func RSE_LOG=$(HANDOFF_BAD)/sta_constraints.log \
	  RSE_SIGNOFF_REPORT=$(HANDOFF_SLACKS) $(HANDOFF_STA) flow/rse_handoff_sta.tcl > $(HANDOFF_BAD)/check_handoff_sta.log 2>&1; \
	grep -q 'depends on another file' $(HANDOFF_BAD)/check_handoff_sta.log || status=1; \
	grep -q '^check_handoff_sta: FAIL$$' $(HANDOFF_BAD)/check_handoff_sta.log || status=1; \
	RSE_SDC=$(HANDOFF_BAD)/rse_func.sdc RSE_CORNER=slow RSE_MODE=func RSE_LOG=$(HANDOFF_BAD)/sta_missing_pin.log \
	  RSE_SIGNOFF_REPORT=$(HANDOFF_SLACKS) $(HANDOFF_STA) flow/rse_handoff_sta.tcl > $(HANDOFF_BAD)/check_handoff_sta_missing_pin.log 2>&1; \
	grep -q 'gave [1-9][0-9]* warnings' $(HANDOFF_BAD)/check_handoff_sta_missing_pin.log || status=1; \
	grep -q '^check_handoff_sta: FAIL$$' $(HANDOFF_BAD)/check_handoff_sta_missing_pin.log || status=1; \
	grep -h -E '^check_[a-z_0-9]+: ' $(HANDOFF_BAD)/check_*.log; \
	if [ $$status -ne 0 ]; then echo "handoff-bad: a check did not fail on its bad input"; exit 1; fi; \
	echo "handoff-bad: every check failed on its bad input, as it must"

# Static drop with the block fed only at the M7 strap ends on the north and
# south edges, beside the same solver fed at the feed sites. An analysis for
# the integration notes, not a check.
IR_EDGE_OUT := $(BUILD)/ir_edge_feed

ir-edge-feed:
	@for file in report.json power/instances.tsv ir/VDD.tcl layout/final.odb; do \
	  test -s $(HANDOFF_IR)/$$file || { echo "ir-edge-feed: $(HANDOFF_IR)/$$file is missing, run sign-off's power and ir checks"; exit 1; }; \
	done
	mkdir -p $(IR_EDGE_OUT)
	for feed in sites edges; do for net in VDD VSS; do \
	  RSE_ROOT=$(ROOT) RSE_IR=$(HANDOFF_IR) RSE_FEED=$$feed RSE_NET=$$net RSE_OUT=$(IR_EDGE_OUT) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit scripts/ir_edge_feed.tcl \
	    > $(IR_EDGE_OUT)/$${feed}_$$net.log 2>&1 || { tail -20 $(IR_EDGE_OUT)/$${feed}_$$net.log; exit 1; }; \
	  ! grep 'PSM-007[123]' $(IR_EDGE_OUT)/$${feed}_$$net.log || { echo "ir-edge-feed: a source covers no node of the grid"; exit 1; }; \
	  grep '^ir_edge_feed: ' $(IR_EDGE_OUT)/$${feed}_$$net.log; \
	done; done
