# ============================================================================
# aurochs_dbf_rect.toml : sign-off of the derivative in a rectangular outline
# ============================================================================

include = ["signoff/aurochs_dbf_rect.limits.toml", "signoff/aurochs_dbf_rect.sources.toml",
           "signoff/aurochs_dbf.common.toml", "signoff/aurochs_dbf_rect.files.toml"]

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------

# The derivative reuses the hardened slice of release 1.3 unchanged: its
# views and sign-off run are the base build's.
[vars]
slice_run = "dbf_slice"

[[macro]]
name   = "dbf_slice"
lef    = "$build/dbf_slice/dbf_slice.lef"
gds    = "$build/dbf_slice/6_final.gds"
lib    = { slow = "$build/dbf_slice/dbf_slice_ss.lib", typical = "$build/dbf_slice/dbf_slice_tt.lib", fast = "$build/dbf_slice/dbf_slice_ff.lib" }
report = "$build/signoff/$slice_run/report.json"

# ----------------------------------------------------------------------------
# Power at the operating point
# ----------------------------------------------------------------------------

# The base's full-traffic window, on the derivative's copy of the cases
[power]
workload = "+test=workload +case=full +cases_root=build/aurochs_dbf_rect/src/tests/cases/"
from_ns  = 214051
to_ns    = 222243

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The derivative's bump list is generated from its own bump sites and
# compared with the committed one; the L die's list in its place fails.
[[fault]]
name    = "l_die_bumps"
build   = "cp signoff/aurochs_dbf.sources.toml signoff/aurochs_dbf_rect.sources.toml"
command = "make check-bump-list DIE=aurochs_dbf_rect"
says    = "bump list differs"
