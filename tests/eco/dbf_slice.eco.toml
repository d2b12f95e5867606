# ============================================================================
# dbf_slice.eco.toml : sign-off of the slice's metal-only ECO
# ============================================================================

include = ["signoff/dbf_slice.limits.toml", "signoff/dbf_slice.common.toml"]

# Run with -D build=build/eco/dbf_slice after make metal-eco LEVEL=dbf_slice,
# so that [files] name the ECO's netlist, DEF and GDS.

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/dbf_slice/start.def"
keep   = ["base_layers"]
reason = "a metal-only ECO joins spare cells by wires alone, so every cell and filler stays where the signed-off layout put it"
