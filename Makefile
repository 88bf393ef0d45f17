# ============================================================================
# Makefile : hdmc block from RTL to hand-off views
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
NUM_CORES ?= 12

BUILD     := $(ROOT)/build
PLATFORM  := $(BUILD)/platform

# A second work folder lets a trial run stand beside the main one
# (make route ORFS_WORK=build/orfs-trial).
ORFS_WORK ?= $(BUILD)/orfs
override ORFS_WORK := $(abspath $(if $(filter /%,$(ORFS_WORK)),,$(ROOT)/)$(ORFS_WORK))
STAMPS    := $(ORFS_WORK)/stamps
HANDOFF   := $(BUILD)/handoff
RESULTS   := $(ORFS_WORK)/results/asap7/hdmc/base
LOGS      := $(ORFS_WORK)/logs/asap7/hdmc/base
ECO_RESULTS := $(ORFS_WORK)/results/asap7/hdmc/eco
ECO_LOGS    := $(ORFS_WORK)/logs/asap7/hdmc/eco

# The platform sets its own list, so the scan-less DFFHQx4 is barred from the
# command line.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS      := TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
             NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
STAMP     := $(PYTHON) $(ROOT)/flow/stamp.py
GDS_DATE  := $(PYTHON) $(ROOT)/flow/fixed_gds_date.py
DIGEST    := sh $(ROOT)/flow/check_digest.sh
WITHDRAWN := $(PYTHON) $(ROOT)/tech/check_withdrawn.py
OPENROAD  := openroad -exit -no_init -no_splash -threads $(NUM_CORES)

FLOW_COMMON := flow/config.mk flow/stamp.py constraints/hdmc_flow.sdc $(STAMPS)/tech.sha

.PHONY: all tech synth floorplan place cts route final eco views signoff \
        check-floorplan check-withdrawn clean FORCE
all: views

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes. Each .sha is
# remade on every call but rewritten only when the hash moves.
INPUTS_tech      := tech/make_platform.py tech/check_withdrawn.py $(FLOW_HOME)/platforms/asap7
INPUTS_synth     := $(FLOW_COMMON) rtl
INPUTS_floorplan := $(FLOW_COMMON) flow/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl flow/pdn.tcl \
                    $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
INPUTS_place     := $(FLOW_COMMON) flow/global_place_post.tcl flow/scan_stitch.tcl flow/supply_connect.tcl \
                    $(RESULTS)/2_floorplan.odb
INPUTS_cts       := $(FLOW_COMMON) flow/cts_pre.tcl flow/cts_post.tcl flow/vt_share.tcl \
                    $(RESULTS)/3_place.odb
INPUTS_route     := $(FLOW_COMMON) flow/grt_post.tcl flow/vt_share.tcl flow/supply_connect.tcl \
                    $(RESULTS)/4_cts.odb
INPUTS_final     := $(FLOW_COMMON) flow/final_pre.tcl flow/final_post.tcl flow/fixed_gds_date.py \
                    $(RESULTS)/5_route.odb
INPUTS_eco       := $(FLOW_COMMON) flow/eco.tcl flow/final_pre.tcl flow/final_post.tcl flow/fixed_gds_date.py \
                    $(RESULTS)/6_final.odb
INPUTS_views     := constraints/hdmc_func.sdc constraints/hdmc_shift.sdc /opt/signoff/sdc.tcl \
                    flow/views.tcl flow/views_common.tcl flow/handoff_sdc.tcl flow/handoff_check.tcl \
                    $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(PLATFORM)/memories.txt \
                    $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v

$(STAMPS)/%.sha: FORCE
	@cd $(ROOT) && $(STAMP) $@ $(INPUTS_$*)

$(STAMPS)/synth.sha:     $(STAMPS)/tech.done
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.done
$(STAMPS)/place.sha:     $(STAMPS)/floorplan.done
$(STAMPS)/cts.sha:       $(STAMPS)/place.done
$(STAMPS)/route.sha:     $(STAMPS)/cts.done
$(STAMPS)/final.sha:     $(STAMPS)/route.done
$(STAMPS)/eco.sha:       $(STAMPS)/final.done
$(STAMPS)/views.sha:     $(STAMPS)/eco.done

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
tech:      $(STAMPS)/tech.done
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
final:     $(STAMPS)/final.done
eco:       $(STAMPS)/eco.done
views:     $(STAMPS)/views.done

# run-time platform without the withdrawn shape, and its memory list
$(STAMPS)/tech.done: $(STAMPS)/tech.sha
	cd $(ROOT) && $(PYTHON) tech/make_platform.py --out build/platform/asap7 --list build/platform/memories.txt
	$(WITHDRAWN) $(PLATFORM)/asap7
	touch $@

# Every stage ends with the scan for the withdrawn shape over the logs and the
# stage's own outputs, so a build that read or placed it fails there.
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(WITHDRAWN) $(LOGS) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan
	$(WITHDRAWN) $(LOGS) $(RESULTS)/2_floorplan.odb
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(ORFS) do-place
	$(WITHDRAWN) $(LOGS) $(RESULTS)/3_place.odb
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	$(WITHDRAWN) $(LOGS) $(RESULTS)/4_cts.odb
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sha
	$(ORFS) do-route
	$(WITHDRAWN) $(LOGS) $(RESULTS)/5_route.odb
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sha
	$(ORFS) do-finish do-gds
	$(GDS_DATE) $(RESULTS)/6_final.gds
	$(WITHDRAWN) $(LOGS) $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	touch $@

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------
# Variant eco takes the routed design of variant base, repairs it in place and
# runs the flow's final report and GDS steps on the result.
$(STAMPS)/eco.done: $(STAMPS)/eco.sha
	$(ORFS) FLOW_VARIANT=eco HDMC_ECO_FROM=base run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(GDS_DATE) $(ECO_RESULTS)/6_final.gds
	$(WITHDRAWN) $(ECO_LOGS) $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v
	touch $@

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The views come from the ECO database that sign-off judges. Each timing view
# is written in a session of its own corner, since with several corners loaded
# the fast view takes the slow clock-to-output. Each hand-off SDC is timed
# against its sign-off SDC before the views are kept. The memory list names the
# withdrawn shape among the views that it removed, so it is copied after the
# scan of the views.
VIEWS_WORK    := $(ORFS_WORK)/views
VIEWS_FROM    := $(ECO_RESULTS)
VIEWS_MODES   := func shift
VIEWS_CORNERS := SS TT FF
VIEWS_ENV      = HDMC_VIEWS_DB=$(VIEWS_FROM)/6_final.odb HDMC_VIEWS_PLATFORM=$(PLATFORM)/asap7 \
                 HDMC_VIEWS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
                 HDMC_VIEWS_HANDOFF=$(HANDOFF) HDMC_VIEWS_WORK=$(VIEWS_WORK) \
                 HDMC_VIEWS_FUNC_SDC=$(VIEWS_FUNC_SDC)

# Each later release runs the same recipe on its own database. Its rule sets
# these variables private, since make would otherwise pass them on to
# views.done when it builds that as the rule's prerequisite, and write the
# release's views in place of those of 1.0.
define VIEWS_RECIPE
rm -rf $(HANDOFF) $(VIEWS_WORK)
mkdir -p $(HANDOFF)/reports $(VIEWS_WORK)
cd $(ROOT) && HDMC_VIEWS_STEP=extract $(VIEWS_ENV) $(OPENROAD) flow/views.tcl
cd $(ROOT) && for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
  HDMC_VIEWS_MODE=$$mode HDMC_VIEWS_CORNER=$$corner $(VIEWS_ENV) $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
done; done
cd $(ROOT) && status=0; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
  HDMC_VIEWS_MODE=$$mode HDMC_VIEWS_CORNER=$$corner $(VIEWS_ENV) $(OPENROAD) flow/handoff_check.tcl || status=1; \
done; done; exit $$status
cd $(ROOT) && for corner in SS FF; do \
  HDMC_VIEWS_STEP=model HDMC_VIEWS_CORNER=$$corner $(VIEWS_ENV) $(OPENROAD) flow/views.tcl || exit 1; \
done
cd $(ROOT) && HDMC_VIEWS_STEP=readback $(VIEWS_ENV) $(OPENROAD) flow/views.tcl
cp $(VIEWS_FROM)/6_final.gds $(HANDOFF)/hdmc.gds
cp $(VIEWS_FROM)/6_final.v   $(HANDOFF)/hdmc.v
$(WITHDRAWN) $(HANDOFF)
cp $(PLATFORM)/memories.txt $(HANDOFF)/memories.txt
endef

$(STAMPS)/views.done: $(STAMPS)/views.sha
	$(VIEWS_RECIPE)
	touch $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
CHECK_ODB ?= $(RESULTS)/3_place.odb

# A release rebuilt from a clean checkout must give its recorded database
# byte for byte. Each release names its own (DIGEST_DATABASE_1.0 and
# DIGEST_RECORD_1.0), and record-digest-1.1 writes a record from a rebuild.
digest-%:
	cd $(ROOT) && $(DIGEST) $(DIGEST_DATABASE_$*) $(DIGEST_RECORD_$*)

record-digest-%:
	cd $(ROOT) && test -f "$(DIGEST_DATABASE_$*)" && test -n "$(DIGEST_RECORD_$*)"
	cd $(ROOT) && sha256sum $(DIGEST_DATABASE_$*) | \
	  awk '{print $$1 "  release $* database, $(patsubst $(ROOT)/%,%,$(DIGEST_DATABASE_$*))"}' > $(DIGEST_RECORD_$*)
	cat $(DIGEST_RECORD_$*)

check-floorplan:
	cd $(ROOT) && HDMC_CHECK_ODB=$(CHECK_ODB) HDMC_PLATFORM=$(PLATFORM)/asap7 \
	  $(OPENROAD) flow/check_floorplan.tcl

check-withdrawn:
	$(WITHDRAWN) $(PLATFORM)/asap7 $(LOGS) $(wildcard $(RESULTS)/*.odb $(RESULTS)/*.v $(RESULTS)/*.gds $(RESULTS)/*.def)

# The releases build in two lanes on CPU sets that together hold the
# machine's 15 CPUs: 1.0, 1.1, 1.0.1 and 1.1.1 in one, 1.2, 1.2.1 and 1.3 in
# the other, each flow at its own pinned thread count, so that no more than
# two detailed routes run at once. The views of 1.2 and later releases compare
# their LEF with 1.0's, so they follow both lanes. The own checks run even
# when the sign-off command fails, and the target then fails with its status.
# The checks are called through CHECKS_MAKE, so that make -n lists the recipe
# without starting the sign-off run. Every release after 1.0 is compared byte
# for byte with its recorded database (1.2, 1.3 and the ECOs of the crossing
# mend by their DEF).
CHECKS_MAKE  := $(MAKE) --no-print-directory
SIGNOFF_CPUS_1 ?= 0-6
SIGNOFF_CPUS_2 ?= 7-14
signoff: SHELL := /bin/bash
signoff:
	$(CHECKS_MAKE) tech
	cd $(ROOT) && { taskset -c $(SIGNOFF_CPUS_1) $(CHECKS_MAKE) $(STAMPS)/views.done $(STAMPS)/r11_views.done \
	    release-1.0.1 release-1.1.1 & \
	  first=$$!; \
	  taskset -c $(SIGNOFF_CPUS_2) $(CHECKS_MAKE) release-1.2 release-1.2.1 release-1.3 & \
	  second=$$!; \
	  status=0; wait $$first || status=1; wait $$second || status=1; exit $$status; }
	$(CHECKS_MAKE) views
	cd $(ROOT) && { ( status=0; \
	    taskset -c $(SIGNOFF_CPUS_1) signoff run signoff/hdmc.toml || status=1; \
	    $(CHECKS_MAKE) fourstate scan-shift vt-share ORFS_WORK=$(ORFS_WORK) \
	      SCAN_NETLIST=$(ECO_RESULTS)/6_final.v VT_SHARE_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	    $(WITHDRAWN) $(ECO_RESULTS)/6_final.gds || status=1; \
	    taskset -c $(SIGNOFF_CPUS_1) signoff run signoff/hdmc_eco.toml || status=1; \
	    $(CHECKS_MAKE) checks-1.1 digest-1.1 ORFS_WORK=$(ORFS_WORK) || status=1; \
	    taskset -c $(SIGNOFF_CPUS_1) signoff run signoff/hdmc_1_0_1.toml || status=1; \
	    $(CHECKS_MAKE) checks-1.0.1 digest-1.0.1 ORFS_WORK=$(ORFS_WORK) || status=1; \
	    taskset -c $(SIGNOFF_CPUS_1) signoff run signoff/hdmc_1_1_1.toml || status=1; \
	    $(CHECKS_MAKE) checks-1.1.1 digest-1.1.1 ORFS_WORK=$(ORFS_WORK) || status=1; \
	    exit $$status ) & first=$$!; \
	  ( status=0; \
	    taskset -c $(SIGNOFF_CPUS_2) signoff run signoff/hdmc_1_2.toml || status=1; \
	    $(CHECKS_MAKE) checks-1.2 digest-1.2 ORFS_WORK=$(ORFS_WORK) || status=1; \
	    taskset -c $(SIGNOFF_CPUS_2) signoff run signoff/hdmc_1_2_1.toml || status=1; \
	    $(CHECKS_MAKE) checks-1.2.1 digest-1.2.1 ORFS_WORK=$(ORFS_WORK) || status=1; \
	    taskset -c $(SIGNOFF_CPUS_2) signoff run signoff/hdmc_1_3.toml || status=1; \
	    $(CHECKS_MAKE) checks-1.3 digest-1.3 function-1.3-889 proof-1.3 ORFS_WORK=$(ORFS_WORK) || status=1; \
	    exit $$status ) & second=$$!; \
	  status=0; wait $$first || status=1; wait $$second || status=1; exit $$status; }

CHECKS_RESULTS := $(RESULTS)
include $(ROOT)/tests/checks.mk

clean:
	rm -rf $(ORFS_WORK) $(STAMPS) $(HANDOFF) $(PLATFORM)
include $(ROOT)/tests/test.mk
include $(ROOT)/eco/eco.mk
include $(ROOT)/release_1_2/release.mk
include $(ROOT)/release_1_3/release.mk
include $(ROOT)/crossing_eco/crossing.mk
