# ============================================================================
# metal_eco.tcl : laypnr wiring check of the whole design
# ============================================================================

# check_wiring traces every net by metal alone and counts its opens, dead
# ends, rings and joints, so it sees the neighbours that the router moved too.
proc wiring_faults {} {
  return [check_wiring]
}
