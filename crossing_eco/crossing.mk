# ============================================================================
# crossing.mk : releases 1.0.1, 1.1.1 and 1.2.1, the command crossing mend
# ============================================================================

# Each of releases 1.0, 1.1 and 1.2 takes the mend of the command crossing
# under a reset of one domain (HDMC Specification, section 12.6) as an ECO on
# its signed-off database. The RTL change is crossing_eco/rtl.patch, applied
# after the release's own patches to a copy in build/release_X_Y_1. The copy
# is synthesized with the release's settings for sign-off's equivalence
# check, the gate edits are made by crossing_eco/eco.tcl on the signed-off
# database, whose digest is compared first, and crossing_eco/route.tcl
# routes them. The base releases keep every input, so they still build.

XE_SCRIPTS := crossing_eco/eco.tcl crossing_eco/route.tcl flow/final_pre.tcl flow/final_post.tcl \
              flow/fixed_gds_date.py

# $(1) release (1.0.1), $(2) tag (1_0_1), $(3) patches before the mend,
# $(4) flow command without a variant, $(5) settings the flow stages read,
# $(6) variant of the signed-off database, $(7) its chain list,
# $(8) stamp of the signed-off database, $(9) release whose digest is compared
define CROSSING_RELEASE
XE$(2)_VARIANT := release_$(2)
XE$(2)_SOURCE  := $$(BUILD)/release_$(2)
XE$(2)_RESULTS := $$(ORFS_WORK)/results/asap7/hdmc/release_$(2)
XE$(2)_LOGS    := $$(ORFS_WORK)/logs/asap7/hdmc/release_$(2)
XE$(2)_FROM    := $$(ORFS_WORK)/results/asap7/hdmc/$(6)
XE$(2)_PATCHES := $(3) crossing_eco/rtl.patch
XE$(2)_ORFS    := $(4) FLOW_VARIANT=release_$(2)
XE$(2)_VERILOG  = $$(XE$(2)_SOURCE)/rtl/hdmc_pkg.sv $$(filter-out %/hdmc_pkg.sv,$$(sort $$(wildcard $$(XE$(2)_SOURCE)/rtl/*.sv)))

INPUTS_xe$(2)_source := $$(XE$(2)_PATCHES) $$(R11_PARTS)
INPUTS_xe$(2)_synth  := $(5) $$(STAMPS)/xe$(2)_source.sha
INPUTS_xe$(2)_place  := $(5) crossing_eco/eco.tcl $$(XE$(2)_FROM)/6_final.odb $$(XE$(2)_FROM)/6_final.sdc \
                        $$(XE$(2)_FROM)/6_final.spef $(7)
INPUTS_xe$(2)_eco    := $(5) $$(XE_SCRIPTS) $$(XE$(2)_RESULTS)/6_0_eco.odb

$$(STAMPS)/xe$(2)_synth.sha: $$(STAMPS)/xe$(2)_source.done $$(STAMPS)/tech.done
$$(STAMPS)/xe$(2)_place.sha: $$(STAMPS)/xe$(2)_start.done
$$(STAMPS)/xe$(2)_eco.sha:   $$(STAMPS)/xe$(2)_place.done

.PHONY: release-$(1)-source release-$(1)-synth release-$(1)-start release-$(1)-place release-$(1)
release-$(1)-source: $$(STAMPS)/xe$(2)_source.done
release-$(1)-synth:  $$(STAMPS)/xe$(2)_synth.done
release-$(1)-start:  $$(STAMPS)/xe$(2)_start.done
release-$(1)-place:  $$(STAMPS)/xe$(2)_place.done
release-$(1):        $$(STAMPS)/xe$(2)_eco.done $$(STAMPS)/xe$(2)_synth.done

$$(STAMPS)/xe$(2)_source.done: $$(STAMPS)/xe$(2)_source.sha
	rm -rf $$(XE$(2)_SOURCE)
	mkdir -p $$(XE$(2)_SOURCE)
	cd $$(ROOT) && cp -r $$(R11_PARTS) $$(XE$(2)_SOURCE)/
	cd $$(ROOT) && for patch in $$(XE$(2)_PATCHES); do patch -s -p1 -d $$(XE$(2)_SOURCE) < $$$$patch || exit 1; done
	touch $$@

# synthesis of the copy with the release's settings, files.synth of its
# sign-off configuration
$$(STAMPS)/xe$(2)_synth.done: $$(STAMPS)/xe$(2)_synth.sha
	$$(XE$(2)_ORFS) VERILOG_FILES="$$(XE$(2)_VERILOG)" do-yosys-canonicalize do-yosys do-1_synth
	$$(WITHDRAWN) $$(XE$(2)_LOGS) $$(XE$(2)_RESULTS)/1_2_yosys.v
	touch $$@

# The ECO starts only from the signed-off database, whose digest is compared
# on every call.
$$(STAMPS)/xe$(2)_start.done: $(8) FORCE
	cd $$(ROOT) && $$(DIGEST) $$(DIGEST_DATABASE_$(9)) $$(DIGEST_RECORD_$(9))
	@[ -f $$@ ] || touch $$@

# edits, placement, repair and guides; the database is saved before the
# detailed route
$$(STAMPS)/xe$(2)_place.done: $$(STAMPS)/xe$(2)_place.sha
	mkdir -p $$(XE$(2)_RESULTS)
	$$(XE$(2)_ORFS) HDMC_ECO_FROM=$(6) HDMC_ECO_CHAINS=$(7) HDMC_ECO_FLAVOR=R \
	  run RUN_SCRIPT=$$(ROOT)/crossing_eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	touch $$@

$$(STAMPS)/xe$(2)_eco.done: $$(STAMPS)/xe$(2)_eco.sha
	$$(XE$(2)_ORFS) HDMC_ECO_FROM=$(6) run RUN_SCRIPT=$$(ROOT)/crossing_eco/route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	$$(XE$(2)_ORFS) do-6_report do-gds
	$$(GDS_DATE) $$(XE$(2)_RESULTS)/6_final.gds
	$$(WITHDRAWN) $$(XE$(2)_LOGS) $$(XE$(2)_RESULTS)/6_final.odb $$(XE$(2)_RESULTS)/6_final.gds $$(XE$(2)_RESULTS)/6_final.v
	touch $$@

# DEF digest (record-digest-$(1), digest-$(1))
DIGEST_DATABASE_$(1) := $$(XE$(2)_RESULTS)/6_final.def
DIGEST_RECORD_$(1)   := crossing_eco/release_$(2).sha256

# Hand-off views: the recipe of 1.0 on the ECO database. Outline, pins and
# macros are frozen, so the LEF must equal that of 1.0.
XE$(2)_HANDOFF := $$(BUILD)/handoff_$(2)
INPUTS_xe$(2)_views := $$(filter-out $$(ECO_RESULTS)/%,$$(INPUTS_views)) \
                       $$(XE$(2)_RESULTS)/6_final.odb $$(XE$(2)_RESULTS)/6_final.gds $$(XE$(2)_RESULTS)/6_final.v
$$(STAMPS)/xe$(2)_views.sha: $$(STAMPS)/xe$(2)_eco.done $$(STAMPS)/views.done
$$(STAMPS)/xe$(2)_views.done: private VIEWS_FROM := $$(XE$(2)_RESULTS)
$$(STAMPS)/xe$(2)_views.done: private HANDOFF    := $$(XE$(2)_HANDOFF)
$$(STAMPS)/xe$(2)_views.done: private VIEWS_WORK := $$(ORFS_WORK)/views_$(2)
$$(STAMPS)/xe$(2)_views.done: $$(STAMPS)/xe$(2)_views.sha
	$$(VIEWS_RECIPE)
	cp $$(XE$(2)_RESULTS)/scan_chains.txt $$(XE$(2)_HANDOFF)/scan_chains.txt
	cmp $$(BUILD)/handoff/hdmc.lef $$(XE$(2)_HANDOFF)/hdmc.lef
	@echo "views: the release $(1) LEF equals that of release 1.0"
	touch $$@

.PHONY: views-$(1) checks-$(1)
views-$(1): $$(STAMPS)/xe$(2)_views.done
views: $$(STAMPS)/xe$(2)_views.done

# layout with the ECO cells marked (runs/img/x_*_eco_cells.png)
.PHONY: image-$(1)
image-$(1):
	mkdir -p $$(BUILD)/images
	cd $$(ROOT) && HDMC_IMAGE_ODB=$$(XE$(2)_RESULTS)/6_final.odb HDMC_IMAGE_FILE=$$(BUILD)/images/x_$(2)_eco_cells.png \
	  HDMC_IMAGE_CELLS='eco_crossing_*' HDMC_IMAGE_ALSO='u_cross_core.*' QT_QPA_PLATFORM=offscreen $$(OPENROAD) eco/eco_image.tcl

# Own checks: the four-state run of the copy, the scan shift against the
# chain list that the ECO wrote, the SLVT share and the withdrawn shape.
checks-$(1):
	cd $$(ROOT) && status=0; \
	  $$(PYTHON) $$(XE$(2)_SOURCE)/tests/fourstate/run.py --out $$(BUILD)/checks/fourstate_$(2) || status=1; \
	  $$(PYTHON) tests/scan/run.py $$(XE$(2)_RESULTS)/6_final.v --chains $$(XE$(2)_RESULTS)/scan_chains.txt \
	    --out $$(BUILD)/checks/scan_$(2) || status=1; \
	  $$(MAKE) --no-print-directory vt-share VT_SHARE_DB=$$(XE$(2)_RESULTS)/6_final.odb || status=1; \
	  $$(WITHDRAWN) $$(XE$(2)_RESULTS)/6_final.gds || status=1; \
	  exit $$$$status
endef

$(eval $(call CROSSING_RELEASE,1.0.1,1_0_1,,$(ORFS),$(FLOW_COMMON),eco,$(RESULTS)/scan_chains.txt,$(STAMPS)/eco.done,1.0))
$(eval $(call CROSSING_RELEASE,1.1.1,1_1_1,$(R11_PATCHES),$(ORFS),$(FLOW_COMMON),release_1_1,$(R11_RESULTS)/scan_chains.txt,$(STAMPS)/r11_eco.done,1.1))
$(eval $(call CROSSING_RELEASE,1.2.1,1_2_1,$(R12_PATCHES),$(R12_ORFS),$(R12_LATE),release_1_2_eco,$(R12_FINAL)/scan_chains.txt,$(STAMPS)/r12_eco.done,1.2))

# 1.2.1 counts its hold buffers as 1.2 does
checks-1.2.1: checks-1.2.1-hold
.PHONY: checks-1.2.1-hold
checks-1.2.1-hold:
	$(MAKE) --no-print-directory hold-count HOLD_DB=$(XE1_2_1_RESULTS)/6_final.odb \
	  HOLD_REPORT=$(BUILD)/checks/hold_count_1_2_1.txt
