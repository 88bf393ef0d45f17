# ============================================================================
# test.mk : the project's test command, run by CI
# ============================================================================

SIGNOFF_CONFIG := signoff/hdmc.toml
TEST_OUT       := $(BUILD)/test
PLACED_ODB      = $(RESULTS)/3_place.odb

.PHONY: test test-function test-model test-flow

# signoff's function group, then the own checks, then the flow to placement
test: test-function test-model fourstate test-flow
	@echo "test: 4 passed, 0 failed"

test-function:
	cd $(ROOT) && signoff lock
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(TEST_OUT)/function

test-model:
	cd $(ROOT) && $(PYTHON) model/test_model.py

test-flow: place
	cd $(ROOT) && HDMC_CHECK_ODB=$(PLACED_ODB) HDMC_PLATFORM=$(PLATFORM)/asap7 $(OPENROAD) flow/check_floorplan.tcl
	cd $(ROOT) && HDMC_CHECK_ODB=$(PLACED_ODB) $(OPENROAD) flow/check_supply.tcl
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(TEST_OUT)/early
	$(WITHDRAWN) $(PLATFORM)/asap7 $(LOGS) $(PLACED_ODB)
