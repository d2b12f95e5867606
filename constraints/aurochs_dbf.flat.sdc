# ============================================================================
# aurochs_dbf.flat.sdc : die timed flat with the slice netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Slice SRAMs
# ----------------------------------------------------------------------------

# The slice's own SRAMs have typical views only. The slice SDC derates them
# twice as much as cells, and the die's mode files do not know them.
set slice_typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $slice_typical_only
set_timing_derate -late  1.10 -cell_delay $slice_typical_only
