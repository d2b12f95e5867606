# ============================================================================
# aurochs_dbf.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/aurochs_dbf.limits.toml", "signoff/aurochs_dbf.sources.toml",
           "signoff/aurochs_dbf.common.toml", "signoff/aurochs_dbf.files.toml"]

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------

# Each slice copy counts with the power of the slice's own sign-off run,
# which is taken at the operating point. A trial names another run with
# -D slice_run=NAME.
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

# Full traffic: every slot of both layers carries a carrier and all 32
# elements are live. The window holds steady frames only.
[power]
workload = "+test=workload +case=full"
from_ns  = 214051
to_ns    = 222243

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Shift mode times the scan enable's transitions: a scan_en that arrives
# 9.9 ns after the clock edge misses the 100 MHz cycle at the top's scan
# flops and clock gates.
[[fault]]
patch = "tests/faults/late_scan_enable_top.patch"
fails = "slack:setup/shift/SS"
