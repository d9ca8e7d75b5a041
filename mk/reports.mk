# Reports on a signed-off run

# Clock tree power by part (leaf, trunk, macro buffers, gates, dummy loads)
.PHONY: clock-power-report
clock-power-report:
	set -o pipefail; RSE_SIGNOFF=$(SIGNOFF_OUT) RSE_PLATFORM=$(KIT)/asap7 $(CHECK_OPENROAD) \
	  scripts/report_clock_power.tcl 2>&1 | grep '^clock power' | tee $(SIGNOFF_OUT)/clock_power.txt
