# ============================================================================
# config.mk : ORFS settings of release 1.3 (variant release_1_3)
# ============================================================================

# Release 1.3 takes every 1.0 setting and changes only what is named below.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# the patched copy under build/ (release_1_3/release.mk)
export VERILOG_FILES    = $(HDMC_ROOT)/build/release_1_3/rtl/hdmc_pkg.sv \
                          $(filter-out %/hdmc_pkg.sv,$(sort $(wildcard $(HDMC_ROOT)/build/release_1_3/rtl/*.sv)))

# Every stage aims at 800 ps: synthesis, the repairs after the tree and after
# routing, the clock-tree hook and the ECO stage all read this SDC.
export SDC_FILE         = $(HDMC_ROOT)/release_1_3/hdmc_flow_1_3.sdc
export HDMC_FLOW_SDC    = $(HDMC_ROOT)/release_1_3/hdmc_flow_1_3.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS = 800

include $(dir $(DESIGN_CONFIG))config_late.mk
