# ============================================================================
# checks.mk : function checks and proof of release 1.2
# ============================================================================

R12_CONFIG      = signoff/hdmc_1_2.toml
R12_PROOF_WORK  = $(BUILD)/checks/proof_1_2

.PHONY: function-1.2 model-1.2 fourstate-1.2 proof-1.2

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
# The gate simulation needs the routed database, so it runs only in the whole
# sign-off run of the configuration.
function-1.2: release-1.2-source
	cd $(ROOT) && signoff run $(R12_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/test/function_1_2

model-1.2: release-1.2-source
	cd $(ROOT) && $(PYTHON) $(R12_SOURCE)/model/test_model.py

fourstate-1.2: release-1.2-source
	cd $(ROOT) && $(PYTHON) $(R12_SOURCE)/tests/fourstate/run.py --out $(BUILD)/checks/fourstate_1_2

# ---------------------------------------------------------------------------
# Synthesis of 1.2 against 1.1
# ---------------------------------------------------------------------------
# The proof makes neither netlist and fails when one is missing. They come
# from release-1.1-synth and release-1.2-synth.
proof-1.2:
	rm -rf $(R12_PROOF_WORK)
	cd $(ROOT) && $(PYTHON) release_1_2/equivalence.py \
	  --old $(R11_RESULTS)/1_2_yosys.v --new $(R12_RESULTS)/1_2_yosys.v \
	  --liberty $(R11_LIBERTY) --work $(R12_PROOF_WORK)
