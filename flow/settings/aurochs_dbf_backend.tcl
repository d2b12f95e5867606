# ============================================================================
# aurochs_dbf_backend.tcl : L-shaped die from clock tree to GDS
# ============================================================================

source $::env(FLOW_DIR)/settings/top_backend.tcl

# ----------------------------------------------------------------------------
# PHY clock chain
# ----------------------------------------------------------------------------

# The chain runs down the channel east of the center column, clear of the
# bank halos, and west along the output row, with a buffer about every
# 60 um. The channel buffers stand 2 um inside the channel's east edge, east
# of the bank row and its halo, and the first one just below the clock pins
# at the notch's inner corner.
set phy_chain_x      [expr {$notch_x - 2.0}]
set phy_clock_path   [list [list $phy_chain_x [expr {$notch_y - 4.65}]] [list $phy_chain_x 125.0] \
                           [list $phy_chain_x 66.0] {262.0 60.0}]
