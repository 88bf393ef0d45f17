# ============================================================================
# checks.mk : own checks of resets, scan chains and Vt share
# ============================================================================

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/orfs/results/asap7/hdmc/base
CHECKS_PYTHON  ?= python3

# netlist for the shift, default 6_final.v or one written from global placement
SCAN_NETLIST   ?=

# database for the share, default the final one or else global placement
VT_SHARE_DB    ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb) $(CHECKS_RESULTS)/3_3_place_gp.odb)

.PHONY: fourstate scan-shift vt-share

fourstate:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/fourstate/run.py

scan-shift:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/scan/run.py $(SCAN_NETLIST)

vt-share:
	cd $(CHECKS_ROOT) && VT_SHARE_ODB=$(VT_SHARE_DB) $(if $(VT_SHARE_LIMIT),VT_SHARE_LIMIT=$(VT_SHARE_LIMIT)) \
	  openroad -exit -no_init -no_splash -threads 2 tests/vt_share.tcl
