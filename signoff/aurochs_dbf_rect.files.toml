# ============================================================================
# aurochs_dbf_rect.files.toml : design and layout files of the derivative
# ============================================================================

# The derivative's patched copy of the sources, its synthesis and its
# layout, all written by make into the build folder (eco/eco.mk and
# flow/aurochs_dbf.mk with DIE=aurochs_dbf_rect)
design = "$build/aurochs_dbf_rect/aurochs_dbf_rect.json"

[files]
synth = "$build/aurochs_dbf_rect/1_synth.v"
def   = "$build/aurochs_dbf_rect/6_final.def"
gds   = "$build/aurochs_dbf_rect/6_final.gds"
