# ============================================================================
# aurochs_dbf.eco.toml : sign-off of the top's metal-only ECO
# ============================================================================

include = ["signoff/aurochs_dbf.limits.toml", "signoff/aurochs_dbf.sources.toml",
           "signoff/aurochs_dbf.common.toml", "signoff/aurochs_dbf.files.toml"]

# Run with -D build=build/eco/aurochs_dbf after make metal-eco
# LEVEL=aurochs_dbf, so that [files] name the ECO's netlist, DEF and GDS and
# the slice views are the copies beside them.

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------

[[macro]]
name = "dbf_slice"
lef  = "$build/dbf_slice/dbf_slice.lef"
gds  = "$build/dbf_slice/6_final.gds"
lib  = { slow = "$build/dbf_slice/dbf_slice_ss.lib", typical = "$build/dbf_slice/dbf_slice_tt.lib", fast = "$build/dbf_slice/dbf_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/aurochs_dbf/start.def"
keep   = ["base_layers"]
reason = "a metal-only ECO joins spare cells by wires alone, so every cell, slice copy and filler stays where the signed-off layout put it"
