# Testbench runs on the RTL

SIM_DIR := $(BUILD)/tb
SIM_RUNS := test=workload test=filter test=epoch test=merge test=core_reset test=fabric_reset test=crossing_reset \
            test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4

.PHONY: sim sim-depths

sim:
	scripts/sim_bench.sh $(SIM_DIR)/rtl rtl $(SIM_RUNS)

# the workload on run-time copies of the RTL at both ends of the window depth range
sim-depths:
	@for depth in 6 12; do \
	  rm -rf $(SIM_DIR)/depth$$depth && mkdir -p $(SIM_DIR)/depth$$depth && \
	  cp -r rtl $(SIM_DIR)/depth$$depth/rtl && \
	  sed -i -E "s/(parameter int WINDOW_DEPTH = )[0-9]+/\1$$depth/" $(SIM_DIR)/depth$$depth/rtl/rse.sv && \
	  grep -q "WINDOW_DEPTH = $$depth" $(SIM_DIR)/depth$$depth/rtl/rse.sv || exit 1; \
	  scripts/sim_bench.sh $(SIM_DIR)/depth$$depth $(SIM_DIR)/depth$$depth/rtl test=workload > $(SIM_DIR)/depth$$depth/summary.txt || { cat $(SIM_DIR)/depth$$depth/summary.txt; exit 1; }; \
	  echo "WINDOW_DEPTH $$depth: $$(grep 'test=workload' $(SIM_DIR)/depth$$depth/summary.txt)"; \
	done
