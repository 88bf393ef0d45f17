# ============================================================================
# release.mk : release 1.3, the 1.25 GHz speed grade
# ============================================================================

# Release 1.3 is a full flow from synthesis in variant release_1_3, on a copy
# of the 1.2 sources with the 1.3 RTL patch applied, at 800 ps.

R13_VARIANT := release_1_3
R13_SOURCE  := $(BUILD)/release_1_3
R13_RESULTS := $(ORFS_WORK)/results/asap7/hdmc/$(R13_VARIANT)
R13_LOGS    := $(ORFS_WORK)/logs/asap7/hdmc/$(R13_VARIANT)
R13_REPORTS := $(ORFS_WORK)/reports/asap7/hdmc/$(R13_VARIANT)
# the routed design after the 1.0 slew and name repair, which sign-off judges
R13_FINAL   := $(ORFS_WORK)/results/asap7/hdmc/$(R13_VARIANT)_eco
R13_FINAL_LOGS := $(ORFS_WORK)/logs/asap7/hdmc/$(R13_VARIANT)_eco
R13_PATCHES := $(R12_PATCHES) release_1_3/rtl.patch
# own thread count, and the hold buffers that 1.2 frees
R13_CORES   ?= 8
R13_DONT_USE := $(R12_DONT_USE)
R13_ORFS    := TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(ROOT)/release_1_3/config.mk WORK_HOME=$(ORFS_WORK) \
               FLOW_VARIANT=$(R13_VARIANT) NUM_CORES=$(R13_CORES) DONT_USE_CELLS="$(R13_DONT_USE)"

R13_COMMON := release_1_3/config.mk release_1_3/hdmc_flow_1_3.sdc $(FLOW_COMMON)
R13_LATE   := $(R13_COMMON) release_1_3/config_late.mk

INPUTS_r13_source    := $(R13_PATCHES) $(R11_PARTS)
INPUTS_r13_synth     := $(R13_COMMON) $(STAMPS)/r13_source.sha
INPUTS_r13_floorplan := $(R13_COMMON) flow/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl flow/pdn.tcl \
                        $(R13_RESULTS)/1_synth.odb $(R13_RESULTS)/1_synth.sdc
INPUTS_r13_place     := $(R13_COMMON) flow/global_place_post.tcl flow/supply_connect.tcl \
                        $(R13_RESULTS)/2_floorplan.odb
INPUTS_r13_cts       := $(R13_LATE) release_1_2/cts_pre.tcl release_1_3/cts_post.tcl release_1_3/scan_order.tcl \
                        release_1_2/scan_hold.tcl flow/vt_share.tcl $(R13_RESULTS)/3_place.odb
INPUTS_r13_route     := $(R13_LATE) release_1_3/grt_pre.tcl release_1_2/grt_pre.tcl release_1_2/grt_post.tcl release_1_3/route_post.tcl \
                        release_1_2/scan_hold.tcl flow/grt_post.tcl flow/vt_share.tcl flow/supply_connect.tcl \
                        $(R13_RESULTS)/4_cts.odb
INPUTS_r13_final     := $(R13_LATE) flow/final_pre.tcl flow/final_post.tcl flow/fixed_gds_date.py \
                        $(R13_RESULTS)/5_route.odb
INPUTS_r13_eco       := $(R13_LATE) release_1_3/eco.tcl release_1_3/eco_timing.tcl release_1_3/eco_slew.tcl \
                        flow/vt_share.tcl flow/final_pre.tcl flow/final_post.tcl flow/fixed_gds_date.py \
                        $(R13_RESULTS)/6_final.odb

$(STAMPS)/r13_synth.sha:     $(STAMPS)/r13_source.done $(STAMPS)/tech.done
$(STAMPS)/r13_floorplan.sha: $(STAMPS)/r13_synth.done
$(STAMPS)/r13_place.sha:     $(STAMPS)/r13_floorplan.done
$(STAMPS)/r13_cts.sha:       $(STAMPS)/r13_place.done
$(STAMPS)/r13_route.sha:     $(STAMPS)/r13_cts.done
$(STAMPS)/r13_final.sha:     $(STAMPS)/r13_route.done
$(STAMPS)/r13_eco.sha:       $(STAMPS)/r13_final.done

.PHONY: release-1.3-source release-1.3-synth release-1.3-floorplan release-1.3-place \
        release-1.3-cts release-1.3-route release-1.3-final release-1.3
release-1.3-source:    $(STAMPS)/r13_source.done
release-1.3-synth:     $(STAMPS)/r13_synth.done
release-1.3-floorplan: $(STAMPS)/r13_floorplan.done
release-1.3-place:     $(STAMPS)/r13_place.done
release-1.3-cts:       $(STAMPS)/r13_cts.done
release-1.3-route:     $(STAMPS)/r13_route.done
release-1.3-final:     $(STAMPS)/r13_final.done
release-1.3:           $(STAMPS)/r13_eco.done

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
$(STAMPS)/r13_source.done: $(STAMPS)/r13_source.sha
	rm -rf $(R13_SOURCE)
	mkdir -p $(R13_SOURCE)
	cd $(ROOT) && cp -r $(R11_PARTS) $(R13_SOURCE)/
	cd $(ROOT) && for patch in $(R13_PATCHES); do patch -s -p1 -d $(R13_SOURCE) < $$patch || exit 1; done
	touch $@

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------
$(STAMPS)/r13_synth.done: $(STAMPS)/r13_synth.sha
	$(R13_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(WITHDRAWN) $(R13_LOGS) $(R13_RESULTS)/1_2_yosys.v $(R13_RESULTS)/1_synth.odb
	touch $@

$(STAMPS)/r13_floorplan.done: $(STAMPS)/r13_floorplan.sha
	$(R13_ORFS) do-floorplan
	$(WITHDRAWN) $(R13_LOGS) $(R13_RESULTS)/2_floorplan.odb
	touch $@

$(STAMPS)/r13_place.done: $(STAMPS)/r13_place.sha
	$(R13_ORFS) do-place
	$(WITHDRAWN) $(R13_LOGS) $(R13_RESULTS)/3_place.odb
	touch $@

$(STAMPS)/r13_cts.done: $(STAMPS)/r13_cts.sha
	$(R13_ORFS) do-cts
	$(WITHDRAWN) $(R13_LOGS) $(R13_RESULTS)/4_cts.odb
	touch $@

$(STAMPS)/r13_route.done: $(STAMPS)/r13_route.sha
	$(R13_ORFS) do-route
	$(WITHDRAWN) $(R13_LOGS) $(R13_RESULTS)/5_route.odb
	touch $@

$(STAMPS)/r13_final.done: $(STAMPS)/r13_final.sha
	$(R13_ORFS) do-finish
	$(WITHDRAWN) $(R13_LOGS) $(R13_RESULTS)/6_final.odb $(R13_RESULTS)/6_final.v
	touch $@

# The 1.0 ECO script, then the setup, slew and hold repair by Vt swap, on
# the routed 1.3 design, and last the slew repair of release_1_3/eco_slew.tcl:
# a net with a pin over the Liberty slew limit gets a buffer at its far loads
# and a local reroute, in a new session for each route attempt (an attempt is
# repeated after a pin without access point, or with an obstruction where a
# new wire came nearer to a trunk than the rule's spacing). The route stage
# kept the east margin clear, and the trunks keep their rule. With a margin of
# 2% the reroute of run f3 left a new wire nearer to a trunk than the rule's
# spacing, so only pins over the limit are split. The split step also moves a
# register clock pin more than 40 um from its leaf buffer, and more than twice
# as far as that leaf's other loads, to the nearest leaf of the same clock
# (run f3: one pin at 63.8 ps of clock slew at TT), and routes both leaves.
# KLayout's DEF reader cuts the extension of a path that ends a few nm beyond
# its last point on the same line, and warns that it joined it (run k2: seven
# ends on M2 that sign-off's lvs found missing from the GDS, in a database
# whose wires the extraction had rewritten as joined paths). The merge log
# must hold no such warning.
R13_SHORT_ENDS_CHECK = if grep -q 'short-edged' $(R13_FINAL_LOGS)/6_1_merge.log; then \
	  echo "gds_merge: FAIL KLayout joined paths with short ends (see 6_1_merge.log)"; exit 1; fi
R13_SLEW_LOG := $(R13_FINAL_LOGS)/6_0_eco_slew_route
$(STAMPS)/r13_eco.done: $(STAMPS)/r13_eco.sha
	$(R13_ORFS) FLOW_VARIANT=$(R13_VARIANT)_eco HDMC_ECO_FROM=$(R13_VARIANT) \
	  run RUN_SCRIPT=$(ROOT)/release_1_3/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	for step in setup setup_2 hold setup_3 check; do \
	  $(R13_ORFS) FLOW_VARIANT=$(R13_VARIANT)_eco HDMC_ECO_FROM=$(R13_VARIANT) HDMC_ECO_STEP=$$step \
	    run RUN_SCRIPT=$(ROOT)/release_1_3/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_$$step || exit 1; \
	done
	$(R13_ORFS) FLOW_VARIANT=$(R13_VARIANT)_eco HDMC_ECO_FROM=$(R13_VARIANT) HDMC_SLEW_STEP=split \
	  HDMC_SLEW_SPLIT_MARGIN=1.0 HDMC_SLEW_SPLIT_NETS=4 HDMC_CLOCK_SINK_SPAN=40 \
	  run RUN_SCRIPT=$(ROOT)/release_1_3/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew_split
	for attempt in 1 2 3 4 5 6 7 8; do \
	  $(R13_ORFS) FLOW_VARIANT=$(R13_VARIANT)_eco HDMC_ECO_FROM=$(R13_VARIANT) HDMC_SLEW_STEP=route \
	    run RUN_SCRIPT=$(ROOT)/release_1_3/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew_route_$$attempt \
	    && exit 0; \
	  grep -q '^eco_slew: RETRY' $(R13_SLEW_LOG)_$$attempt.log || exit 1; \
	done; echo "eco_slew: FAIL eight route attempts"; exit 1
	$(R13_ORFS) FLOW_VARIANT=$(R13_VARIANT)_eco do-6_report do-gds
	$(R13_SHORT_ENDS_CHECK)
	$(GDS_DATE) $(R13_FINAL)/6_final.gds
	cp $(R13_RESULTS)/scan_chains.txt $(R13_FINAL)/scan_chains.txt
	$(WITHDRAWN) $(R13_FINAL_LOGS) $(R13_FINAL)/6_final.odb $(R13_FINAL)/6_final.gds $(R13_FINAL)/6_final.v
	touch $@

# ---------------------------------------------------------------------------
# Failing endpoints at 800 ps
# ---------------------------------------------------------------------------
# Count of the setup misses by stage and kind at the slow corner with the
# 1.3 functional SDC, on the placed and on the routed database of a release
# (runs/r13_count.rst).
COUNT_RELEASE ?= 1.2
COUNT_FROM    := $(if $(filter 1.2,$(COUNT_RELEASE)),$(R12_VARIANT),$(R13_VARIANT))
COUNT_OUT     := $(BUILD)/checks/count_$(subst .,_,$(COUNT_RELEASE))
COUNT_ENV      = HDMC_COUNT_SDC=release_1_3/hdmc_func_1_3.sdc HDMC_COUNT_PLATFORM=$(PLATFORM)/asap7

.PHONY: count-1.3
count-1.3:
	cd $(ROOT) && $(COUNT_ENV) HDMC_COUNT_DB=$(ORFS_WORK)/results/asap7/hdmc/$(COUNT_FROM)/3_place.odb \
	  HDMC_COUNT_REPORT=$(COUNT_OUT)/placed.txt $(OPENROAD) release_1_3/count.tcl
	cd $(ROOT) && $(COUNT_ENV) HDMC_COUNT_DB=$(ORFS_WORK)/results/asap7/hdmc/$(COUNT_FROM)_eco/6_final.odb \
	  HDMC_COUNT_SPEF=$(ORFS_WORK)/results/asap7/hdmc/$(COUNT_FROM)_eco/6_final.spef \
	  HDMC_COUNT_REPORT=$(COUNT_OUT)/routed.txt $(OPENROAD) release_1_3/count.tcl

# ---------------------------------------------------------------------------
# Hand-off views of 1.3
# ---------------------------------------------------------------------------
# The recipe is that of 1.0, with the 1.3 sign-off SDCs, so that the Liberty
# of each corner is written at 800 ps. Outline, pins and macro places are
# those of 1.0, so the LEF must equal that of 1.0.
R13_HANDOFF := $(BUILD)/handoff_1_3
INPUTS_r13_views := $(filter-out $(ECO_RESULTS)/% constraints/hdmc_func.sdc,$(INPUTS_views)) \
                    release_1_3/hdmc_func_1_3.sdc \
                    $(R13_FINAL)/6_final.odb $(R13_FINAL)/6_final.gds $(R13_FINAL)/6_final.v

$(STAMPS)/r13_views.sha: $(STAMPS)/r13_eco.done $(STAMPS)/views.done

$(STAMPS)/r13_views.done: private VIEWS_FROM := $(R13_FINAL)
$(STAMPS)/r13_views.done: private HANDOFF    := $(R13_HANDOFF)
$(STAMPS)/r13_views.done: private VIEWS_WORK := $(ORFS_WORK)/views_1_3
$(STAMPS)/r13_views.done: private VIEWS_FUNC_SDC := $(ROOT)/release_1_3/hdmc_func_1_3.sdc
$(STAMPS)/r13_views.done: $(STAMPS)/r13_views.sha
	$(VIEWS_RECIPE)
	cp $(R13_FINAL)/scan_chains.txt $(R13_HANDOFF)/scan_chains.txt
	cmp $(BUILD)/handoff/hdmc.lef $(R13_HANDOFF)/hdmc.lef
	@echo "views: the release 1.3 LEF equals that of release 1.0"
	touch $@

views: $(STAMPS)/r13_views.done

# ---------------------------------------------------------------------------
# Own checks of 1.3
# ---------------------------------------------------------------------------
# As for 1.2: the scan shift against the chain list of the 1.3 clock-tree
# stage, the hold buffers counted on the final database, and the DEF compared
# with its record.
DIGEST_DATABASE_1.3 := $(R13_FINAL)/6_final.def
DIGEST_RECORD_1.3   := release_1_3/release_1_3.sha256

.PHONY: checks-1.3
checks-1.3:
	cd $(ROOT) && status=0; \
	  $(PYTHON) $(R13_SOURCE)/tests/fourstate/run.py --out $(BUILD)/checks/fourstate_1_3 || status=1; \
	  $(PYTHON) tests/scan/run.py $(R13_FINAL)/6_final.v --chains $(R13_FINAL)/scan_chains.txt \
	    --out $(BUILD)/checks/scan_1_3 || status=1; \
	  $(MAKE) --no-print-directory vt-share VT_SHARE_DB=$(R13_FINAL)/6_final.odb || status=1; \
	  $(WITHDRAWN) $(R13_FINAL)/6_final.gds || status=1; \
	  $(MAKE) --no-print-directory hold-count HOLD_DB=$(R13_FINAL)/6_final.odb \
	    HOLD_SDC=$(ROOT)/release_1_3/hdmc_flow_1_3.sdc HOLD_REPORT=$(BUILD)/checks/hold_count_1_3.txt || status=1; \
	  exit $$status

# clock arrivals per branch, macro pin and scan hop, with the 1.2 measure
.PHONY: clock-branches-1.3
clock-branches-1.3:
	$(MAKE) --no-print-directory clock-branches HOLD_DB=$(R13_FINAL)/6_final.odb \
	  HOLD_SDC=$(ROOT)/release_1_3/hdmc_flow_1_3.sdc HOLD_CHAINS=$(R13_FINAL)/scan_chains.txt \
	  BRANCH_REPORT=$(BUILD)/checks/clock_branches_1_3

# ---------------------------------------------------------------------------
# Function checks of the 1.3 copy
# ---------------------------------------------------------------------------
# The bench runs at 800 ps on the 1.3 configuration, and at 889 ps on
# hdmc_1_3_889.toml, since 1.3 also serves the 9 GS/s converter.
.PHONY: function-1.3 function-1.3-889 model-1.3 fourstate-1.3
function-1.3: release-1.3-source
	cd $(ROOT) && signoff run signoff/hdmc_1_3.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/test/function_1_3

function-1.3-889: release-1.3-source
	cd $(ROOT) && signoff run signoff/hdmc_1_3_889.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/test/function_1_3_889

model-1.3: release-1.3-source
	cd $(ROOT) && $(PYTHON) $(R13_SOURCE)/model/test_model.py

fourstate-1.3: release-1.3-source
	cd $(ROOT) && $(PYTHON) $(R13_SOURCE)/tests/fourstate/run.py --out $(BUILD)/checks/fourstate_1_3

# layout of release 1.3 (runs/img/r13_route.png)
.PHONY: image-1.3
image-1.3:
	mkdir -p $(BUILD)/images/r13
	cd $(ROOT) && HDMC_IMAGE_ODB=$(R13_FINAL)/6_final.odb HDMC_IMAGE_DIR=$(BUILD)/images/r13 HDMC_IMAGE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl
include $(ROOT)/release_1_3/proof.mk
