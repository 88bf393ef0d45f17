# ============================================================================
# config.mk : ORFS settings of release 1.2 (variant release_1_2)
# ============================================================================

# Release 1.2 is a new implementation of the 1.1 function with the 1.0
# constraints, outline, pins, macro places, grid and bumps. It takes every
# 1.0 setting and changes only what is named below, so that the 1.0 stages
# keep their inputs (HDMC Specification, section 14).
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# the patched copy under build/ (release_1_2/release.mk)
export VERILOG_FILES    = $(HDMC_ROOT)/build/release_1_2/rtl/hdmc_pkg.sv \
                          $(filter-out %/hdmc_pkg.sv,$(sort $(wildcard $(HDMC_ROOT)/build/release_1_2/rtl/*.sv)))

# Settings from the clock tree on stand in a file of their own, so that a
# change there does not run synthesis and placement again.
include $(dir $(DESIGN_CONFIG))config_late.mk
