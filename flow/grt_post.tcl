# ============================================================================
# grt_post.tcl : SLVT share after global-route repair
# ============================================================================

source $::env(HDMC_ROOT)/flow/vt_share.tcl
limit_slvt_share $::env(HDMC_SLVT_LIMIT) $::env(HDMC_SLVT_SWAP_MARGIN)

# supplies of the repair buffers
global_connect
