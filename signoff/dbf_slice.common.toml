# ============================================================================
# dbf_slice.common.toml : slice sign-off settings of every workload
# ============================================================================

design = "designs/dbf_slice.json"

# The build folder is a variable, so that a trial build can be judged with
# -D build=FOLDER (make signoff-slice BUILD=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/dbf_slice/1_synth.v"
def   = "$build/dbf_slice/6_final.def"
gds   = "$build/dbf_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# 250 ps of each 1000 ps port path lie inside the slice
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbf_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros of the slice
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

# The kit's LEF puts the M4 supply bars 24 nm from the pins. The flow reads a
# copy with the bar ends pulled back (make macro-views), and so does sign-off.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$build/macro_views/fakeregfile_128x64.lef"
model = ["sim/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Macro of the top, whose wrapper the slice's file list takes in with the
# other SRAM wrappers
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops and stitched after the floorplan"
