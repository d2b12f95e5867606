# ============================================================================
# aurochs_dbf.files.toml : design and layout files of the frozen top
# ============================================================================

design = "designs/aurochs_dbf.json"

[files]
synth = "$build/aurochs_dbf/1_synth.v"
def   = "$build/aurochs_dbf/6_final.def"
gds   = "$build/aurochs_dbf/6_final.gds"
