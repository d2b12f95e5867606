# ============================================================================
# aurochs_dbf_rect_backend.tcl : rectangular derivative from clock tree to GDS
# ============================================================================

source $::env(FLOW_DIR)/settings/top_backend.tcl

# ----------------------------------------------------------------------------
# PHY clock chain
# ----------------------------------------------------------------------------

# The chain starts at the clock pin on the band's west edge and runs east
# along the output row's height, over the west bank row, to the PHY clock
# pin in the middle of the die, with a buffer about every 60 um.
set phy_clock_path   {{3.0 56.2} {60.0 60.0} {120.0 60.0} {150.0 60.0}}
