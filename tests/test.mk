# ============================================================================
# test.mk : the project's test command, run by CI
# ============================================================================

SIGNOFF_CONFIG := signoff/hdmc.toml
TEST_OUT       := $(BUILD)/test
TEST_LOGS      := $(TEST_OUT)/logs
PLACED_ODB      = $(R13_RESULTS)/3_place.odb
PLACED_CONFIG  := signoff/hdmc_1_3.toml
TEST_MAKE      := $(MAKE) --no-print-directory

# ---------------------------------------------------------------------------
# CPU shares
# ---------------------------------------------------------------------------
# The function checks of 1.0 to 1.2 get the last three CPUs, those of 1.3
# the three before them, and the flow the others, where it runs with its own
# thread count. Sign-off sizes its compile and proof pools by the CPUs that it
# may run on, so the affinity is its thread count. With fewer than nine CPUs
# the lanes share them.
CHECK_CPU_COUNT := 3
TEST_CPUS        = $(shell $(PYTHON) -c "import os; cpus = sorted(os.sched_getaffinity(0)); \
                     count = $(CHECK_CPU_COUNT); \
                     last = cpus[-count:]; \
                     before = cpus[-2 * count:-count] if len(cpus) >= 3 * count else last; \
                     rest = cpus[:-2 * count] if len(cpus) >= 3 * count else cpus; \
                     print(','.join(map(str, last)), ','.join(map(str, before)), ','.join(map(str, rest)))")

.PHONY: test test-function test-model test-flow test-function-1.1 test-model-1.1 test-fourstate-1.1 test-crossing-eco \
        test-proof-1.2 test-proof-1.3 test-placed-floorplan test-placed-supply test-placed-early test-placed-withdrawn

# ---------------------------------------------------------------------------
# Test parts in two lanes
# ---------------------------------------------------------------------------
# One lane runs the function checks, the model test and the four-state run in
# turn, for release 1.0 and then for the patched copies of releases 1.1 and
# 1.2, and then the bench and the four-state run of the copies of 1.0.1,
# 1.1.1 and 1.2.1. A second runs those of the 1.3 copy, at 800 ps and at 889 ps, and the
# function checks of the 1.2 copy. The third runs the 1.3 flow to placement,
# its checks, the proof of the 1.2 synthesis against that of 1.1 and the
# proof of the 1.3 synthesis against that of 1.2, capped in time. Every part
# runs to its end and writes its own log, which is tailed here when the part
# fails. Each lane has its own process group, so an interrupt stops the whole
# lane.
#
# The patched copies are made before the lanes start, because both lanes
# read them and a copy is first removed and then made again.
test: SHELL := /bin/bash
test:
	@set -m; \
	read check_cpus check13_cpus flow_cpus <<< "$(TEST_CPUS)"; \
	rm -rf $(TEST_LOGS); \
	mkdir -p $(TEST_LOGS); \
	part() { \
	  local name=$$1 start=$$(date +%s) status; \
	  shift; \
	  echo "$$(date +%T) $$name started, log $(TEST_LOGS)/$$name.log"; \
	  "$$@" < /dev/null > $(TEST_LOGS)/$$name.log 2>&1; \
	  status=$$?; \
	  echo $$status > $(TEST_LOGS)/$$name.status; \
	  local seconds=$$(( $$(date +%s) - start )); \
	  printf '%s %s %s after %dm%02ds\n' "$$(date +%T)" $$name \
	    "$$([ $$status -eq 0 ] && echo passed || echo FAILED)" $$((seconds / 60)) $$((seconds % 60)); \
	}; \
	echo "$$(date +%T) function checks on CPUs $$check_cpus and $$check13_cpus, flow on CPUs $$flow_cpus with $(R13_CORES) threads"; \
	begin=$$(date +%s); \
	trap 'kill -TERM -- -$$checks -$$checks13 -$$flow 2>/dev/null; wait; echo "test: interrupted"; exit 1' INT TERM HUP; \
	part sources $(TEST_MAKE) -j1 release-1.1-source release-1.2-source release-1.3-source \
	  release-1.0.1-source release-1.1.1-source release-1.2.1-source; \
	( part function taskset -c $$check_cpus $(TEST_MAKE) -j1 test-function; \
	  part model taskset -c $$check_cpus $(TEST_MAKE) -j1 test-model; \
	  part fourstate taskset -c $$check_cpus $(TEST_MAKE) -j1 fourstate; \
	  part function_1_1 taskset -c $$check_cpus $(TEST_MAKE) -j1 test-function-1.1; \
	  part model_1_1 taskset -c $$check_cpus $(TEST_MAKE) -j1 test-model-1.1; \
	  part fourstate_1_1 taskset -c $$check_cpus $(TEST_MAKE) -j1 test-fourstate-1.1; \
	  part model_1_2 taskset -c $$check_cpus $(TEST_MAKE) -j1 model-1.2; \
	  part fourstate_1_2 taskset -c $$check_cpus $(TEST_MAKE) -j1 fourstate-1.2; \
	  part crossing_eco taskset -c $$check_cpus $(TEST_MAKE) -j1 test-crossing-eco ) & \
	checks=$$!; \
	( part function_1_3 taskset -c $$check13_cpus $(TEST_MAKE) -j1 function-1.3; \
	  part function_1_3_889 taskset -c $$check13_cpus $(TEST_MAKE) -j1 function-1.3-889; \
	  part model_1_3 taskset -c $$check13_cpus $(TEST_MAKE) -j1 model-1.3; \
	  part fourstate_1_3 taskset -c $$check13_cpus $(TEST_MAKE) -j1 fourstate-1.3; \
	  part function_1_2 taskset -c $$check13_cpus $(TEST_MAKE) -j1 function-1.2 ) & \
	checks13=$$!; \
	( part flow taskset -c $$flow_cpus $(TEST_MAKE) -j1 test-flow; \
	  part proof_1_2 taskset -c $$flow_cpus $(TEST_MAKE) -j1 test-proof-1.2; \
	  part proof_1_3 taskset -c $$flow_cpus $(TEST_MAKE) -j1 test-proof-1.3 ) & \
	flow=$$!; \
	wait $$checks $$checks13 $$flow; \
	passed=0; \
	failed=0; \
	for name in sources function model fourstate function_1_1 model_1_1 fourstate_1_1 \
	            model_1_2 fourstate_1_2 function_1_3 function_1_3_889 model_1_3 fourstate_1_3 \
	            function_1_2 crossing_eco flow proof_1_2 proof_1_3; do \
	  if [ "$$(cat $(TEST_LOGS)/$$name.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "==== $$name failed, last 60 lines of $(TEST_LOGS)/$$name.log"; \
	    tail -n 60 $(TEST_LOGS)/$$name.log; \
	  fi; \
	done; \
	seconds=$$(( $$(date +%s) - begin )); \
	echo "test: $$passed passed, $$failed failed in $$((seconds / 60))m$$(printf %02d $$((seconds % 60)))s"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Function checks
# ---------------------------------------------------------------------------
test-function:
	cd $(ROOT) && signoff lock
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(TEST_OUT)/function

test-model:
	cd $(ROOT) && $(PYTHON) model/test_model.py

# ---------------------------------------------------------------------------
# Release 1.1 on the patched copy
# ---------------------------------------------------------------------------
test-function-1.1: release-1.1-source
	cd $(ROOT) && signoff run signoff/hdmc_eco.toml --only lock,design,bench,coverage,mutants --out $(TEST_OUT)/function_1_1

test-model-1.1: release-1.1-source
	cd $(ROOT) && $(PYTHON) $(R11_SOURCE)/model/test_model.py

test-fourstate-1.1: release-1.1-source
	cd $(ROOT) && $(PYTHON) $(R11_SOURCE)/tests/fourstate/run.py --out $(TEST_OUT)/fourstate_1_1

# ---------------------------------------------------------------------------
# Releases 1.0.1, 1.1.1 and 1.2.1 on their copies
# ---------------------------------------------------------------------------
# The bench with the two crossing runs, and the four-state run, of each copy
# of the crossing mend. Every copy is tried even when one fails.
test-crossing-eco:
	cd $(ROOT) && status=0; \
	  for tag in 1_0_1 1_1_1 1_2_1; do \
	    signoff run signoff/hdmc_$$tag.toml --only design,bench --out $(TEST_OUT)/bench_$$tag || status=1; \
	    $(PYTHON) $(BUILD)/release_$$tag/tests/fourstate/run.py --out $(TEST_OUT)/fourstate_$$tag || status=1; \
	  done; \
	  exit $$status

# ---------------------------------------------------------------------------
# Release 1.3 flow to placement
# ---------------------------------------------------------------------------
# The 1.0 stages are fixed by the digest check of the 1.0 database, so CI
# places release 1.3. The flow itself runs with -j1, since the flow's own
# makefile orders its goals only by their sequence on the command line. The
# checks of the placed design then run side by side, each printed whole when
# it ends.
test-flow: release-1.3-place
	$(TEST_MAKE) -j4 -k -Otarget test-placed-floorplan test-placed-supply test-placed-early test-placed-withdrawn

# The proof needs the syntheses of the 1.1 and 1.2 copies, which only this
# lane makes.
test-proof-1.2: release-1.1-synth release-1.2-synth
	$(TEST_MAKE) proof-1.2

# The capped proof needs the synthesis of the 1.2 copy, and that of 1.3 from
# the flow part.
test-proof-1.3: release-1.2-synth
	$(TEST_MAKE) proof-1.3-ci

# Release 1.3 keeps the outline of 1.0, and its synthesis starts at 49.0%
# there (the floorplan of runs f2 and f3), which the check holds.
test-placed-floorplan:
	cd $(ROOT) && HDMC_CHECK_ODB=$(PLACED_ODB) HDMC_PLATFORM=$(PLATFORM)/asap7 HDMC_CHECK_UTILIZATION=48.5 \
	  $(OPENROAD) flow/check_floorplan.tcl

test-placed-supply:
	cd $(ROOT) && HDMC_CHECK_ODB=$(PLACED_ODB) $(OPENROAD) flow/check_supply.tcl

test-placed-early:
	cd $(ROOT) && signoff run $(PLACED_CONFIG) --early $(PLACED_ODB) --out $(TEST_OUT)/early

test-placed-withdrawn:
	$(WITHDRAWN) $(PLATFORM)/asap7 $(R13_LOGS) $(PLACED_ODB)
