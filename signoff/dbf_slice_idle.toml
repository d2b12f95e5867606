# ============================================================================
# dbf_slice_idle.toml : slice power and drop at the idle point
# ============================================================================

include = ["signoff/dbf_slice.limits.toml", "signoff/dbf_slice.common.toml"]

# ----------------------------------------------------------------------------
# Power at the idle point
# ----------------------------------------------------------------------------

# Live output over frames that carry no samples. The figure is recorded and
# is not the sign-off power, so only power and ir are run here.
[power]
workload = "test=idle"
from_ns  = 32417
to_ns    = 40609
