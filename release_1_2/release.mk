# ============================================================================
# release.mk : release 1.2, gated macro clocks and hold-buffer recovery
# ============================================================================

# Release 1.2 is a full flow from synthesis in variant release_1_2, on a copy
# of the 1.1 sources with the 1.2 RTL patch applied. The flow reads the 1.0
# settings through release_1_2/config.mk, whose changes stay in this folder,
# so the inputs of the 1.0 stages and of the 1.1 ECO are unchanged.

R12_VARIANT := release_1_2
R12_SOURCE  := $(BUILD)/release_1_2
R12_RESULTS := $(ORFS_WORK)/results/asap7/hdmc/$(R12_VARIANT)
R12_LOGS    := $(ORFS_WORK)/logs/asap7/hdmc/$(R12_VARIANT)
R12_REPORTS := $(ORFS_WORK)/reports/asap7/hdmc/$(R12_VARIANT)
# the routed design after the 1.0 slew and name repair, which sign-off judges
R12_FINAL   := $(ORFS_WORK)/results/asap7/hdmc/$(R12_VARIANT)_eco
R12_FINAL_LOGS := $(ORFS_WORK)/logs/asap7/hdmc/$(R12_VARIANT)_eco
R12_PATCHES := $(R11_PATCHES) release_1_2/rtl.patch
# The 1.2 stages run with a thread count of their own, so that they repeat
# exactly whatever the 1.0 stages beside them use.
R12_CORES   ?= 8
# 1.0's list, with the platform's *xp* pattern written out for each cell
# family except the hold buffers HB1xp67 to HB4xp67, which 1.2's hold repair
# may then use (HDMC Specification, section 14.4).
R12_XP_CELLS := A2O1A1Ixp*_ASAP7* A2O1A1O1Ixp*_ASAP7* AOI21xp*_ASAP7* AOI211xp*_ASAP7* AOI22xp*_ASAP7* AOI221xp*_ASAP7* AOI222xp*_ASAP7* AOI31xp*_ASAP7* AOI311xp*_ASAP7* AOI32xp*_ASAP7* AOI321xp*_ASAP7* AOI322xp*_ASAP7* AOI33xp*_ASAP7* AOI331xp*_ASAP7* AOI332xp*_ASAP7* AOI333xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND2xp*_ASAP7* NAND3xp*_ASAP7* NAND4xp*_ASAP7* NAND5xp*_ASAP7* NOR2xp*_ASAP7* NOR3xp*_ASAP7* NOR4xp*_ASAP7* NOR5xp*_ASAP7* O2A1O1Ixp*_ASAP7* OAI21xp*_ASAP7* OAI211xp*_ASAP7* OAI22xp*_ASAP7* OAI221xp*_ASAP7* OAI222xp*_ASAP7* OAI31xp*_ASAP7* OAI311xp*_ASAP7* OAI32xp*_ASAP7* OAI321xp*_ASAP7* OAI322xp*_ASAP7* OAI33xp*_ASAP7* OAI331xp*_ASAP7* OAI332xp*_ASAP7* OAI333xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* 
R12_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) $(R12_XP_CELLS)
R12_ORFS    := TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(ROOT)/release_1_2/config.mk WORK_HOME=$(ORFS_WORK) \
               FLOW_VARIANT=$(R12_VARIANT) NUM_CORES=$(R12_CORES) DONT_USE_CELLS="$(R12_DONT_USE)"

R12_COMMON := release_1_2/config.mk $(FLOW_COMMON)
R12_LATE   := $(R12_COMMON) release_1_2/config_late.mk

INPUTS_r12_source    := $(R12_PATCHES) $(R11_PARTS)
INPUTS_r12_synth     := $(R12_COMMON) $(STAMPS)/r12_source.sha
INPUTS_r12_floorplan := $(R12_COMMON) flow/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl flow/pdn.tcl \
                        $(R12_RESULTS)/1_synth.odb $(R12_RESULTS)/1_synth.sdc
INPUTS_r12_place     := $(R12_COMMON) flow/global_place_post.tcl flow/supply_connect.tcl \
                        $(R12_RESULTS)/2_floorplan.odb
INPUTS_r12_cts       := $(R12_LATE) release_1_2/cts_pre.tcl release_1_2/cts_post.tcl release_1_2/scan_order.tcl release_1_2/scan_hold.tcl flow/vt_share.tcl $(R12_RESULTS)/3_place.odb
INPUTS_r12_route     := $(R12_LATE) release_1_2/grt_pre.tcl release_1_2/grt_post.tcl release_1_2/scan_hold.tcl flow/grt_post.tcl flow/vt_share.tcl flow/supply_connect.tcl \
                        $(R12_RESULTS)/4_cts.odb
INPUTS_r12_final     := $(R12_LATE) flow/final_pre.tcl flow/final_post.tcl flow/fixed_gds_date.py \
                        $(R12_RESULTS)/5_route.odb
INPUTS_r12_eco       := $(R12_LATE) flow/eco.tcl release_1_2/eco_margin.tcl release_1_2/eco_timing.tcl flow/vt_share.tcl flow/final_pre.tcl flow/final_post.tcl flow/fixed_gds_date.py \
                        $(R12_RESULTS)/6_final.odb

$(STAMPS)/r12_synth.sha:     $(STAMPS)/r12_source.done $(STAMPS)/tech.done
$(STAMPS)/r12_floorplan.sha: $(STAMPS)/r12_synth.done
$(STAMPS)/r12_place.sha:     $(STAMPS)/r12_floorplan.done
$(STAMPS)/r12_cts.sha:       $(STAMPS)/r12_place.done
$(STAMPS)/r12_route.sha:     $(STAMPS)/r12_cts.done
$(STAMPS)/r12_final.sha:     $(STAMPS)/r12_route.done
$(STAMPS)/r12_eco.sha:       $(STAMPS)/r12_final.done

.PHONY: release-1.2-source release-1.2-synth release-1.2-floorplan release-1.2-place \
        release-1.2-cts release-1.2-route release-1.2-final release-1.2
release-1.2-source:    $(STAMPS)/r12_source.done
release-1.2-synth:     $(STAMPS)/r12_synth.done
release-1.2-floorplan: $(STAMPS)/r12_floorplan.done
release-1.2-place:     $(STAMPS)/r12_place.done
release-1.2-cts:       $(STAMPS)/r12_cts.done
release-1.2-route:     $(STAMPS)/r12_route.done
release-1.2-final:     $(STAMPS)/r12_final.done
release-1.2:           $(STAMPS)/r12_eco.done

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
$(STAMPS)/r12_source.done: $(STAMPS)/r12_source.sha
	rm -rf $(R12_SOURCE)
	mkdir -p $(R12_SOURCE)
	cd $(ROOT) && cp -r $(R11_PARTS) $(R12_SOURCE)/
	cd $(ROOT) && for patch in $(R12_PATCHES); do patch -s -p1 -d $(R12_SOURCE) < $$patch || exit 1; done
	touch $@

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------
$(STAMPS)/r12_synth.done: $(STAMPS)/r12_synth.sha
	$(R12_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(WITHDRAWN) $(R12_LOGS) $(R12_RESULTS)/1_2_yosys.v $(R12_RESULTS)/1_synth.odb
	touch $@

$(STAMPS)/r12_floorplan.done: $(STAMPS)/r12_floorplan.sha
	$(R12_ORFS) do-floorplan
	$(WITHDRAWN) $(R12_LOGS) $(R12_RESULTS)/2_floorplan.odb
	touch $@

$(STAMPS)/r12_place.done: $(STAMPS)/r12_place.sha
	$(R12_ORFS) do-place
	$(WITHDRAWN) $(R12_LOGS) $(R12_RESULTS)/3_place.odb
	touch $@

$(STAMPS)/r12_cts.done: $(STAMPS)/r12_cts.sha
	$(R12_ORFS) do-cts
	$(WITHDRAWN) $(R12_LOGS) $(R12_RESULTS)/4_cts.odb
	touch $@

$(STAMPS)/r12_route.done: $(STAMPS)/r12_route.sha
	$(R12_ORFS) do-route
	$(WITHDRAWN) $(R12_LOGS) $(R12_RESULTS)/5_route.odb
	touch $@

$(STAMPS)/r12_final.done: $(STAMPS)/r12_final.sha
	$(R12_ORFS) do-finish
	$(WITHDRAWN) $(R12_LOGS) $(R12_RESULTS)/6_final.odb $(R12_RESULTS)/6_final.v
	touch $@

# The 1.0 ECO script, the east margin cleared, then setup, slew and hold repair by Vt swap,
# on the routed 1.2 design
$(STAMPS)/r12_eco.done: $(STAMPS)/r12_eco.sha
	$(R12_ORFS) FLOW_VARIANT=$(R12_VARIANT)_eco HDMC_ECO_FROM=$(R12_VARIANT) \
	  run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(R12_ORFS) FLOW_VARIANT=$(R12_VARIANT)_eco run RUN_SCRIPT=$(ROOT)/release_1_2/eco_margin.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_margin
	for step in setup hold check; do \
	  $(R12_ORFS) FLOW_VARIANT=$(R12_VARIANT)_eco HDMC_ECO_FROM=$(R12_VARIANT) HDMC_ECO_STEP=$$step \
	    run RUN_SCRIPT=$(ROOT)/release_1_2/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_$$step || exit 1; \
	done
	$(R12_ORFS) FLOW_VARIANT=$(R12_VARIANT)_eco do-6_report do-gds
	$(GDS_DATE) $(R12_FINAL)/6_final.gds
	cp $(R12_RESULTS)/scan_chains.txt $(R12_FINAL)/scan_chains.txt
	$(WITHDRAWN) $(R12_FINAL_LOGS) $(R12_FINAL)/6_final.odb $(R12_FINAL)/6_final.gds $(R12_FINAL)/6_final.v
	touch $@

# ---------------------------------------------------------------------------
# Hand-off views of 1.2
# ---------------------------------------------------------------------------
# The recipe is that of 1.0. Outline, pins and macro places are those of
# 1.0, so the LEF must equal that of 1.0.
R12_HANDOFF := $(BUILD)/handoff_1_2
INPUTS_r12_views := $(filter-out $(ECO_RESULTS)/%,$(INPUTS_views)) \
                    $(R12_FINAL)/6_final.odb $(R12_FINAL)/6_final.gds $(R12_FINAL)/6_final.v

$(STAMPS)/r12_views.sha: $(STAMPS)/r12_eco.done $(STAMPS)/views.done

$(STAMPS)/r12_views.done: private VIEWS_FROM := $(R12_FINAL)
$(STAMPS)/r12_views.done: private HANDOFF    := $(R12_HANDOFF)
$(STAMPS)/r12_views.done: private VIEWS_WORK := $(ORFS_WORK)/views_1_2
$(STAMPS)/r12_views.done: $(STAMPS)/r12_views.sha
	$(VIEWS_RECIPE)
	cp $(R12_FINAL)/scan_chains.txt $(R12_HANDOFF)/scan_chains.txt
	cmp $(BUILD)/handoff/hdmc.lef $(R12_HANDOFF)/hdmc.lef
	@echo "views: the release 1.2 LEF equals that of release 1.0"
	touch $@

views: $(STAMPS)/r12_views.done

# ---------------------------------------------------------------------------
# Own checks of 1.2
# ---------------------------------------------------------------------------
# The scan shift runs against the chain list that the clock tree stage wrote,
# and the hold buffers are counted on the final database.
# The 1.2 database is not byte-repeatable: from global route on, two builds of
# the same inputs differ in a few hundred bytes of internal order (runs g4
# and e5, and a third global route of the same tree), while the DEF written
# from it and the GDS are byte-equal. The DEF, which holds every placement
# and wire, is compared.
DIGEST_DATABASE_1.2 := $(R12_FINAL)/6_final.def
DIGEST_RECORD_1.2   := release_1_2/release_1_2.sha256

.PHONY: checks-1.2
checks-1.2:
	cd $(ROOT) && status=0; \
	  $(PYTHON) $(R12_SOURCE)/tests/fourstate/run.py --out $(BUILD)/checks/fourstate_1_2 || status=1; \
	  $(PYTHON) tests/scan/run.py $(R12_FINAL)/6_final.v --chains $(R12_FINAL)/scan_chains.txt \
	    --out $(BUILD)/checks/scan_1_2 || status=1; \
	  $(MAKE) --no-print-directory vt-share VT_SHARE_DB=$(R12_FINAL)/6_final.odb || status=1; \
	  $(WITHDRAWN) $(R12_FINAL)/6_final.gds || status=1; \
	  $(MAKE) --no-print-directory hold-count HOLD_DB=$(R12_FINAL)/6_final.odb \
	    HOLD_REPORT=$(BUILD)/checks/hold_count_1_2.txt || status=1; \
	  exit $$status

include $(ROOT)/release_1_2/hold.mk
include $(ROOT)/release_1_2/checks.mk

# layout of release 1.2 and the same with the clock gates marked
# (runs/img/r12_route.png, runs/img/r12_macro_gates.png)
.PHONY: image-1.2
image-1.2:
	mkdir -p $(BUILD)/images/r12
	cd $(ROOT) && HDMC_IMAGE_ODB=$(R12_FINAL)/6_final.odb HDMC_IMAGE_DIR=$(BUILD)/images/r12 HDMC_IMAGE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl
	cd $(ROOT) && HDMC_IMAGE_ODB=$(R12_FINAL)/6_final.odb HDMC_IMAGE_FILE=$(BUILD)/images/r12/macro_gates.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) release_1_2/gates_image.tcl

# delay and slew of the macro clock gate candidates (HDMC Specification,
# section 11.2; runs/excerpts/r12_gate_drive.txt)
.PHONY: gate-drive
gate-drive:
	cd $(ROOT) && for corner in SS TT FF; do \
	  HDMC_GATE_CORNER=$$corner HDMC_GATE_PLATFORM=$(PLATFORM)/asap7 HDMC_GATE_WORK=$(BUILD)/checks/gate_drive \
	    sta -no_splash -exit release_1_2/gate_drive.tcl || exit 1; \
	done
