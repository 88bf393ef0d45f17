# ============================================================================
# config.mk : ORFS settings of the hdmc block
# ============================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export HDMC_ROOT       := $(abspath $(dir $(DESIGN_CONFIG))..)
export DESIGN_NAME      = hdmc
export DESIGN_NICKNAME  = hdmc
export PLATFORM         = asap7

# Run-time copy of the kit without the withdrawn 128-word shape (make tech).
export PLATFORM_DIR     = $(HDMC_ROOT)/build/platform/asap7

export VERILOG_FILES    = $(HDMC_ROOT)/rtl/hdmc_pkg.sv \
                          $(filter-out %/hdmc_pkg.sv,$(sort $(wildcard $(HDMC_ROOT)/rtl/*.sv)))
export SDC_FILE         = $(HDMC_ROOT)/constraints/hdmc_flow.sdc
export HDMC_FLOW_SDC    = $(HDMC_ROOT)/constraints/hdmc_flow.sdc

# table macros
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY  = fakeregfile_64x64

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Synthesis maps at the slow corner. Repair sees slow and fast together, with
# the macro's only (typical) view in both.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. SLVT is open to synthesis
# and repair, and the share is held after the tree and after global routing by
# swapping the SLVT cells with the most slack back to LVT.
export ASAP7_USE_VT     = LVT RVT SLVT
export HDMC_SLVT_LIMIT        = 0.26
export HDMC_SLVT_SWAP_MARGIN  = 40

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# arithmetic here, so both are left out and the ORFS speed script maps.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 889

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# ORFS needs a sizing method. floorplan.tcl sets the real outline from the same
# figures and places macros and pins.
export CORE_UTILIZATION  = 47
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN       = 1.35
export FOOTPRINT_TCL     = $(HDMC_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HDMC_ROOT)/flow/scan_swap.tcl

export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(HDMC_ROOT)/flow/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(HDMC_ROOT)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(HDMC_ROOT)/flow/supply_connect.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
export PRE_CTS_TCL            = $(HDMC_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(HDMC_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Hold is repaired to 20 ps in the flow's view. At 10 ps every repaired path
# came to rest at the margin, and detailed routing and extraction took 7 ps of
# it (run s3: 9.9 ps after global route, 3.3 ps at sign-off, FF).
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 5

# Slew and load are repaired to 90% of the Liberty limits. With no margin, one
# buffer with 47 loads ended 7 ps over the 320 ps limit after extraction.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Signals on M2 to M7, with M1 left to the cell pins and rails. M8 and M9 carry
# only the supply mesh.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export POST_GLOBAL_ROUTE_TCL  = $(HDMC_ROOT)/flow/grt_post.tcl
export POST_DETAIL_ROUTE_TCL  = $(HDMC_ROOT)/flow/supply_connect.tcl

# ---------------------------------------------------------------------------
# Final
# ---------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(HDMC_ROOT)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL  = $(HDMC_ROOT)/flow/final_post.tcl
