# ============================================================================
# aurochs_dbf_rect_idle.toml : derivative power and drop at the idle point
# ============================================================================

include = ["signoff/aurochs_dbf_rect.limits.toml", "signoff/aurochs_dbf_rect.sources.toml",
           "signoff/aurochs_dbf.common.toml", "signoff/aurochs_dbf_rect.files.toml"]

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------

# Each slice copy counts at the slice's idle power, from its own idle run.
[vars]
slice_run = "dbf_slice_idle"

[[macro]]
name   = "dbf_slice"
lef    = "$build/dbf_slice/dbf_slice.lef"
gds    = "$build/dbf_slice/6_final.gds"
lib    = { slow = "$build/dbf_slice/dbf_slice_ss.lib", typical = "$build/dbf_slice/dbf_slice_tt.lib", fast = "$build/dbf_slice/dbf_slice_ff.lib" }
report = "$build/signoff/$slice_run/report.json"

# ----------------------------------------------------------------------------
# Power at the idle point
# ----------------------------------------------------------------------------

# Live output over blocks that carry no samples. The figure is recorded and
# is not the sign-off power, so only power and ir are run here.
[power]
workload = "+test=workload +case=idle +cases_root=build/aurochs_dbf_rect/src/tests/cases/"
from_ns  = 214051
to_ns    = 222243
