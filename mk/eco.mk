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
