# ============================================================================
# backend.mk : laypnr hooks of the back-end stages
# ============================================================================

# The hooks hold laypnr's own options, so another layout program runs the
# stages without them.
ifeq ($(notdir $(LAYOUT)),laypnr)
CTS_HOOK       := CTS_HOOK=$(abspath tools/hooks/cts.tcl)
METAL_ECO_HOOK := METAL_ECO_HOOK=$(abspath tools/hooks/metal_eco.tcl)
endif
