# ============================================================================
# dbf_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = ["signoff/dbf_slice.limits.toml", "signoff/dbf_slice.common.toml"]

# ----------------------------------------------------------------------------
# Power at the operating point
# ----------------------------------------------------------------------------

# Full traffic: all 64 slots of both layers carry samples and the output is
# live. The window holds steady frames only, from the first live frame on.
[power]
workload = "test=full"
from_ns  = 32417
to_ns    = 40609

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Shift mode times the scan enable's transitions: a scan_en that arrives
# 9.9 ns after the clock edge misses the 100 MHz cycle at its scan flops.
[[fault]]
patch = "tests/faults/late_scan_enable_slice.patch"
fails = "slack:setup/shift/SS"
