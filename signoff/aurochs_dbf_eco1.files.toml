# ============================================================================
# aurochs_dbf_eco1.files.toml : design and layout files of eco1
# ============================================================================

# The patched copy of the sources, its synthesis and the ECO's layout, all
# written by make eco-top into the build folder
design = "$build/eco1/aurochs_dbf_eco1.json"

[files]
synth = "$build/eco1/synth/1_synth.v"
def   = "$build/eco1/layout/aurochs_dbf/6_final.def"
gds   = "$build/eco1/layout/aurochs_dbf/6_final.gds"
