# ============================================================================
# aurochs_dbf.common.toml : top-level sign-off settings of every workload
# ============================================================================

# The build folder is a variable, so that a trial build can be judged with
# -D build=FOLDER. The design and its files stand in aurochs_dbf.files.toml
# for the frozen design, and in the ECO's own configuration for an ECO.
[vars]
build = "build"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Clocks, resets and the chain ends, after the carrier and AHB-Lite entries
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/aurochs_dbf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aurochs_dbf.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$build/macro_views/fakeregfile_128x64.lef"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "element_phy"
lef   = "views/element_phy/element_phy.lef"
lib   = { slow = "views/element_phy/element_phy_ss.lib", typical = "views/element_phy/element_phy_tt.lib", fast = "views/element_phy/element_phy_ff.lib" }
model = ["tb/element_phy_model.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
reason = "raw resets, asserted asynchronously outside in both modes, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing*req_toggle*", "u_crossing*ans_toggle*"]
reason = "request and response toggles of the AHB-Lite crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing*req_addr*", "u_crossing*req_write*", "u_crossing*req_wdata*", "u_crossing*req_seq*",
          "u_crossing*ans_rdata_held*", "u_crossing*ans_err_held*", "u_crossing*ans_seq*"]
reason = "request and response words, held stable until their toggle has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync*rst_sync_n*", "u_hrst_sync*rst_sync_n*"]
reason = "each domain's synchronized reset, taken into the other domain to reset its side of the crossing"

[[crossing]]
scheme = "synchroniser"
from   = ["u_phy/lock"]
reason = "PHY lock status, asynchronous to clk"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves every beat as a single access at every protection level, so the burst and protection attributes are not read, and NONSEQ and SEQ (like IDLE and BUSY) differ only in htrans[0]"
