# ============================================================================
# aurochs_dbf_eco1.toml : sign-off of the top after metal-only ECO eco1
# ============================================================================

include = ["signoff/aurochs_dbf.limits.toml", "signoff/aurochs_dbf.sources.toml",
           "signoff/aurochs_dbf.common.toml", "signoff/aurochs_dbf_eco1.files.toml"]

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------

# The slice is not changed by the ECO. Its views and sign-off run are the
# base build's.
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

# The base's full-traffic window, on the copy's cases
[power]
workload = "+test=workload +case=full +cases_root=build/eco1/src/tests/cases/"
from_ns  = 214051
to_ns    = 222243

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/aurochs_dbf/6_final.def"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
reason = "eco1 joins spare cells of release 1.3 by metal alone, so every cell, clock tree cell and sink, pin and the outline stay as the base's final layout has them"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The ECO stage reroutes the 26 nets of the change list whole, 10 of them new,
# and moved no neighbour in its trial on the base of release 1.3. A moved
# neighbour or clock trunk raises the count and fails this target.
[[goal]]
figure = "nets_rerouted"
max    = 26

# ----------------------------------------------------------------------------
# The patched bench on the frozen design
# ----------------------------------------------------------------------------

# The bench must fail on the base RTL and on the base's final netlist, at its
# SWITCHED and ID checks.
[[fault]]
name  = "base_rtl"
build = "make eco-fault-base-rtl"
fails = "bench"

[[fault]]
name  = "base_netlist"
build = "make eco-fault-base-netlist"
fails = "gatesim"
needs = ["build/aurochs_dbf/6_final.v"]
