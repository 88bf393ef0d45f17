# ============================================================================
# supply_connect.tcl : supply pins of cells added by the stage
# ============================================================================

# ORFS joins supplies only in the grid and final stages, so buffers and
# diodes added in between would be saved floating.
global_connect
