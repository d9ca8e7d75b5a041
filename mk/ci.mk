# Continuous integration: the function checks of the sign-off, the flow
# through placement with its stage gates, the early sign-off run on the
# placed database, the floorplan check and the supply-layer check.

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-early ci-supply

ci: ci-function place ci-early check check-bad ci-supply

ci-supply: place
	$(MAKE) --no-print-directory check-supply-layers check-supply-layers-bad SUPPLY_ODB=$(PLACE_ODB)

ci-function:
	signoff run signoff/rse.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

ci-early: place
	signoff run signoff/rse.toml -j $(THREADS) --early $(PLACE_ODB) --out $(CI_OUT)/early
