# ============================================================================
# hold.mk : hold-buffer count, clock branches and power split
# ============================================================================

HOLD_DB       ?= $(ECO_RESULTS)/6_final.odb
HOLD_MAX      ?= 1500
HOLD_SPEF     ?= $(wildcard $(basename $(HOLD_DB)).spef)
HOLD_REPORT   ?= $(BUILD)/checks/hold_count.txt
BRANCH_REPORT ?= $(BUILD)/checks/clock_branches
HOLD_CHAINS   ?= $(RESULTS)/scan_chains.txt
HOLD_SDC      ?= $(ROOT)/constraints/hdmc_flow.sdc
HOLD_CORNERS  ?= FF SS
HOLD_WORK     ?= $(BUILD)/checks/hold_liberty
POWER_TABLE   ?= $(BUILD)/signoff/hdmc/power/instances.tsv

# Without a SPEF beside the database (a clock-tree database), both scripts
# estimate the parasitics from placement.
HOLD_ENV   = HDMC_HOLD_PLATFORM=$(BUILD)/platform/asap7 HDMC_HOLD_WORK=$(HOLD_WORK) \
             HDMC_HOLD_SDC=$(HOLD_SDC) HDMC_HOLD_SPEF=$(HOLD_SPEF)
BRANCH_ENV = HDMC_BRANCH_PLATFORM=$(BUILD)/platform/asap7 HDMC_BRANCH_WORK=$(HOLD_WORK) \
             HDMC_BRANCH_DB=$(HOLD_DB) HDMC_BRANCH_SDC=$(HOLD_SDC) HDMC_BRANCH_SPEF=$(HOLD_SPEF) \
             HDMC_BRANCH_CHAINS=$(HOLD_CHAINS)

.PHONY: hold-count clock-branches power-split

hold-count:
	cd $(ROOT) && HDMC_HOLD_DB=$(HOLD_DB) HDMC_HOLD_MAX=$(HOLD_MAX) HDMC_HOLD_REPORT=$(HOLD_REPORT) \
	  $(HOLD_ENV) $(OPENROAD) release_1_2/hold_buffers.tcl

# one corner per session
clock-branches:
	cd $(ROOT) && for corner in $(HOLD_CORNERS); do \
	  HDMC_BRANCH_CORNER=$$corner HDMC_BRANCH_REPORT=$(BRANCH_REPORT)_$$corner.txt \
	    $(BRANCH_ENV) $(OPENROAD) release_1_2/clock_branches.tcl || exit 1; \
	done

power-split:
	cd $(ROOT) && HDMC_POWER_DB=$(HOLD_DB) HDMC_POWER_TABLE=$(POWER_TABLE) \
	  $(OPENROAD) release_1_2/power_split.tcl
