# Continuous integration: the function checks of the sign-off, the flow
# through placement with its stage gates, the early sign-off run on the
# placed database, the floorplan check and the supply-layer check, and the
# bench and mutants of ECO 2, whose patched copy holds ECO 1's patches too.

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-early ci-supply ci-kept ci-eco1 ci-eco2

ci: ci-function place ci-early check check-bad ci-supply ci-kept ci-eco2

ci-supply: place
	$(MAKE) --no-print-directory check-supply-layers check-supply-layers-bad SUPPLY_ODB=$(PLACE_ODB)

ci-function:
	signoff run signoff/rse.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

ci-eco1: eco1-src
	signoff run signoff/rse_eco1.toml -j $(THREADS) --only design,bench,mutants --out $(CI_OUT)/eco1

ci-eco2: eco2-src
	signoff run signoff/rse_eco2.toml -j $(THREADS) --only design,bench,mutants --out $(CI_OUT)/eco2

ci-early: place
	signoff run signoff/rse.toml -j $(THREADS) --early $(PLACE_ODB) --out $(CI_OUT)/early

# Kept results under a newer checkout
# Every checked-out file is made newer than the results, as in a fresh
# checkout over a kept build folder. make place must then run no stage and
# leave every stamp, result, log and report of the stages as it was.
CI_KEPT := $(CI_OUT)/kept
KEPT_FILES = $(KIT_INPUTS) $(KIT_STAMP) $(SYNTH_INPUTS) $(FLOORPLAN_INPUTS) $(PLACE_INPUTS) \
  $(RESULTS)/1_2_yosys.v $(SYNTH_ODB) $(FLOORPLAN_ODB) $(PLACE_ODB) \
  $(RESULTS)/[0-9]_* $(LOGS)/[0-9]_* $(REPORTS)/synth_* $(REPORTS)/rse_synth.txt
KEPT_STATE = { stat -c '%y %s %n' $(KEPT_FILES) && sha256sum $(KEPT_FILES); }

ci-kept: place
	@rm -rf $(CI_KEPT) && mkdir -p $(CI_KEPT)
	@$(KEPT_STATE) > $(CI_KEPT)/before.txt
	find $(ROOT) -path $(ROOT)/build -prune -o -path $(ROOT)/.git -prune -o -type f -exec touch {} +
	$(MAKE) --no-print-directory place > $(CI_KEPT)/place.log 2>&1 || { tail -20 $(CI_KEPT)/place.log; exit 1; }
	@$(KEPT_STATE) > $(CI_KEPT)/after.txt
	@stages=$$(grep -c -- '-C $(FLOW_HOME) ' $(CI_KEPT)/place.log); \
	files=$$(awk '{ print $$NF }' $(CI_KEPT)/before.txt | sort -u | wc -l); \
	echo "check_kept_results: $$files stage files compared by date and checksum, $$stages flow calls"; \
	if [ "$$stages" -ne 0 ] || ! cmp -s $(CI_KEPT)/before.txt $(CI_KEPT)/after.txt; then \
	  diff $(CI_KEPT)/before.txt $(CI_KEPT)/after.txt | head -20; \
	  echo "check_kept_results: FAIL"; exit 1; \
	fi; \
	echo "check_kept_results: PASS"
	@$(MAKE) --no-print-directory check-synth-slvt check-synth-slvt-bad
