# Repair ECO on the routed database

ECO_FILL_CELLS := $(shell sed -nE 's/^export FILL_CELLS = //p' $(ROOT)/flow/rse_setup.mk)

# The routed database and its parasitics are taken as they are: the stage
# rules in flow.mk would otherwise rebuild them from synthesis.
.PHONY: eco
eco:
	@for file in $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef; do \
	  test -s $$file || { echo "eco: $$file is missing"; exit 1; }; \
	done
	set -o pipefail; RSE_DONT_USE="$(HOLD_DONT_USE)" RSE_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(OPENROAD_RUN) flow/rse_eco.tcl 2>&1 | tee $(RESULTS)/7_eco.log

# Timing ECO as a flow stage
# The tree and global-route repairs aim at zero hold slack, and this stage
# mends what detailed routing moved below 2 ps of hold or 35 ps of setup, on
# the routed and filled database, before the final report. The stage routes
# every signal net again, and that routing itself moved one hold endpoint by
# 1.2 ps and the tag compare into u_merge.sel_event, whose nets fan out to
# 57 loads, by 14 ps (signoff-d1), so the margins cover it. Without a miss
# the database passes unchanged.
ECO_HOLD_MARGIN ?= 2
ECO_SETUP_MARGIN ?= 35
ECO_INPUT = $(RESULTS)/5_3_fillcell.odb
ECO_SPEF = $(RESULTS)/5_3_fillcell.spef
ECO_OUTPUT = $(RESULTS)/5_4_eco.odb
ECO_HOOKS := $(addprefix $(ROOT)/flow/,rse_eco.tcl rse_extract.tcl)

define route_eco
	set -o pipefail; RSE_EXTRACT_INPUT=$(ECO_INPUT) RSE_EXTRACT_SPEF=$(ECO_SPEF) \
	  $(OPENROAD_RUN) flow/rse_extract.tcl 2>&1 | tee $(LOGS)/5_4_extract.log
	set -o pipefail; RSE_DONT_USE="$(HOLD_DONT_USE)" RSE_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  RSE_ECO_INPUT=$(ECO_INPUT) RSE_ECO_SPEF=$(ECO_SPEF) RSE_ECO_OUTPUT=$(ECO_OUTPUT) \
	  RSE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RSE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(OPENROAD_RUN) flow/rse_eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log
	cp $(ECO_OUTPUT) $(ROUTE_ODB)
endef
