# ============================================================================
# eco.mk : release 1.1 as an ECO on the 1.0 database
# ============================================================================

R11_VARIANT := release_1_1
R11_SOURCE  := $(BUILD)/release_1_1
R11_RESULTS := $(ORFS_WORK)/results/asap7/hdmc/$(R11_VARIANT)
R11_LOGS    := $(ORFS_WORK)/logs/asap7/hdmc/$(R11_VARIANT)
R11_REPORTS := $(ORFS_WORK)/reports/asap7/hdmc/$(R11_VARIANT)
R11_PARTS   := rtl tb model tests sim design.json
R11_PATCHES := eco/rtl.patch eco/bench.patch
R11_ORFS    := $(ORFS) FLOW_VARIANT=$(R11_VARIANT)
# Recursive, so that the wildcard is read once the platform exists: on an
# empty build folder the platform is made by the same call of make.
R11_LIBERTY  = $(wildcard $(PLATFORM)/asap7/lib/NLDM/*_SS_*.lib*) $(PLATFORM)/asap7/lib/NLDM/fakeregfile_64x64.lib

INPUTS_r11_source := $(R11_PATCHES) $(R11_PARTS)
INPUTS_r11_synth  := $(FLOW_COMMON) $(STAMPS)/r11_source.sha
INPUTS_r11_netlist = eco/netlist_change.py $(RESULTS)/1_2_yosys.v $(R11_RESULTS)/1_2_yosys.v $(R11_LIBERTY)
INPUTS_r11_place  := $(FLOW_COMMON) eco/eco_1_1.tcl flow/check_digest.sh eco/release_1_0.sha256 \
                     $(R11_RESULTS)/eco_edits.tcl $(RESULTS)/scan_chains.txt \
                     $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.spef
INPUTS_r11_eco    := $(FLOW_COMMON) eco/eco_1_1_route.tcl flow/final_pre.tcl flow/final_post.tcl \
                     flow/fixed_gds_date.py $(R11_RESULTS)/6_0_eco.odb

$(STAMPS)/r11_synth.sha: $(STAMPS)/r11_source.done $(STAMPS)/tech.done
$(STAMPS)/r11_netlist.sha: $(STAMPS)/r11_synth.done $(STAMPS)/synth.done
$(STAMPS)/r11_place.sha: $(STAMPS)/r11_netlist.done $(STAMPS)/r11_start.done
$(STAMPS)/r11_eco.sha:   $(STAMPS)/r11_place.done

.PHONY: release-1.1-source release-1.1-synth release-1.1-start release-1.1
release-1.1-source: $(STAMPS)/r11_source.done
release-1.1-synth:  $(STAMPS)/r11_synth.done
release-1.1-start:  $(STAMPS)/r11_start.done
release-1.1:        $(STAMPS)/r11_eco.done

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
$(STAMPS)/r11_source.done: $(STAMPS)/r11_source.sha
	rm -rf $(R11_SOURCE)
	mkdir -p $(R11_SOURCE)
	cd $(ROOT) && cp -r $(R11_PARTS) $(R11_SOURCE)/
	cd $(ROOT) && for patch in $(R11_PATCHES); do patch -s -p1 -d $(R11_SOURCE) < $$patch || exit 1; done
	touch $@

# Synthesis of the copy with the 1.0 settings; its netlist is files.synth of
# the ECO configuration.
R11_VERILOG = $(R11_SOURCE)/rtl/hdmc_pkg.sv $(filter-out %/hdmc_pkg.sv,$(sort $(wildcard $(R11_SOURCE)/rtl/*.sv)))
$(STAMPS)/r11_synth.done: $(STAMPS)/r11_synth.sha
	$(R11_ORFS) VERILOG_FILES="$(R11_VERILOG)" do-yosys-canonicalize do-yosys do-1_synth
	$(WITHDRAWN) $(R11_LOGS) $(R11_RESULTS)/1_2_yosys.v
	touch $@

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------
DIGEST_DATABASE_1.0 := $(ECO_RESULTS)/6_final.odb
DIGEST_RECORD_1.0   := eco/release_1_0.sha256

# The ECO starts only from the signed-off 1.0 database, whose SHA-256 is
# recorded in full. The compare runs on every call.
$(STAMPS)/r11_start.done: $(STAMPS)/eco.done FORCE
	cd $(ROOT) && $(DIGEST) $(DIGEST_DATABASE_1.0) $(DIGEST_RECORD_1.0)
	@[ -f $@ ] || touch $@

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------
# The gate edits come from the two syntheses alone.
$(STAMPS)/r11_netlist.done: $(STAMPS)/r11_netlist.sha
	mkdir -p $(R11_RESULTS) $(R11_REPORTS)
	cd $(ROOT) && $(PYTHON) eco/netlist_change.py --old $(RESULTS)/1_2_yosys.v --new $(R11_RESULTS)/1_2_yosys.v \
	  --liberty $(R11_LIBERTY) --out $(R11_RESULTS)/eco_edits.tcl --report $(R11_REPORTS)/netlist_change.txt \
	  --work $(R11_RESULTS)/miters --hold u_config.freeze --track u_config.otrack_q
	touch $@

# Edits, placement, repair and guides; the database is saved before the
# detailed route, which is the long step.
$(STAMPS)/r11_place.done: $(STAMPS)/r11_place.sha
	$(R11_ORFS) HDMC_ECO_FROM=eco HDMC_ECO_EDITS=$(R11_RESULTS)/eco_edits.tcl \
	  HDMC_ECO_NEIGHBOUR=u_config.freeze HDMC_ECO_CHAINS=$(RESULTS)/scan_chains.txt \
	  run RUN_SCRIPT=$(ROOT)/eco/eco_1_1.tcl RUN_LOG_NAME_STEM=6_0_eco
	touch $@

$(STAMPS)/r11_eco.done: $(STAMPS)/r11_eco.sha
	$(R11_ORFS) HDMC_ECO_FROM=eco run RUN_SCRIPT=$(ROOT)/eco/eco_1_1_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	$(R11_ORFS) do-6_report do-gds
	$(GDS_DATE) $(R11_RESULTS)/6_final.gds
	$(WITHDRAWN) $(R11_LOGS) $(R11_RESULTS)/6_final.odb $(R11_RESULTS)/6_final.gds $(R11_RESULTS)/6_final.v
	touch $@

# database digest of 1.1 (record-digest-1.1, digest-1.1)
DIGEST_DATABASE_1.1 := $(R11_RESULTS)/6_final.odb
DIGEST_RECORD_1.1   := eco/release_1_1.sha256

# ---------------------------------------------------------------------------
# Hand-off views of 1.1
# ---------------------------------------------------------------------------
# The recipe is that of 1.0, on the ECO database. The block's outline, pins
# and macros are frozen, so its LEF must equal that of 1.0.
R11_HANDOFF := $(BUILD)/handoff_1_1
INPUTS_r11_views := $(filter-out $(ECO_RESULTS)/%,$(INPUTS_views)) \
                    $(R11_RESULTS)/6_final.odb $(R11_RESULTS)/6_final.gds $(R11_RESULTS)/6_final.v

$(STAMPS)/r11_views.sha: $(STAMPS)/r11_eco.done $(STAMPS)/views.done

$(STAMPS)/r11_views.done: private VIEWS_FROM := $(R11_RESULTS)
$(STAMPS)/r11_views.done: private HANDOFF    := $(R11_HANDOFF)
$(STAMPS)/r11_views.done: private VIEWS_WORK := $(ORFS_WORK)/views_1_1
$(STAMPS)/r11_views.done: $(STAMPS)/r11_views.sha
	$(VIEWS_RECIPE)
	cp $(R11_RESULTS)/scan_chains.txt $(R11_HANDOFF)/scan_chains.txt
	cmp $(BUILD)/handoff/hdmc.lef $(R11_HANDOFF)/hdmc.lef
	@echo "views: the release 1.1 LEF equals that of release 1.0"
	touch $@

views: $(STAMPS)/r11_views.done

# ---------------------------------------------------------------------------
# Own checks of 1.1
# ---------------------------------------------------------------------------
# The four-state run is the patched copy's own, on its RTL and bench. The scan
# shift runs against the chain list that the ECO wrote.
.PHONY: checks-1.1
checks-1.1:
	cd $(ROOT) && status=0; \
	  $(PYTHON) $(R11_SOURCE)/tests/fourstate/run.py --out $(BUILD)/checks/fourstate_1_1 || status=1; \
	  $(PYTHON) tests/scan/run.py $(R11_RESULTS)/6_final.v --chains $(R11_RESULTS)/scan_chains.txt \
	    --out $(BUILD)/checks/scan_1_1 || status=1; \
	  $(MAKE) --no-print-directory vt-share VT_SHARE_DB=$(R11_RESULTS)/6_final.odb || status=1; \
	  $(WITHDRAWN) $(R11_RESULTS)/6_final.gds || status=1; \
	  exit $$status

# offset tracking with a drifting offset and with a tone at the sub-converter
# rate (HDMC Specification, section 5.5)
.PHONY: model-1.1
model-1.1: release-1.1-source
	cd $(ROOT) && $(PYTHON) $(R11_SOURCE)/model/tracking.py --seed 20261223

# layout of release 1.1 with the ECO cells marked (runs/img/e3_eco_cells.png)
.PHONY: image-1.1
image-1.1:
	mkdir -p $(BUILD)/images
	cd $(ROOT) && HDMC_IMAGE_ODB=$(R11_RESULTS)/6_final.odb HDMC_IMAGE_FILE=$(BUILD)/images/e3_eco_cells.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/eco_image.tcl
