# ============================================================================
# aurochs_dbf.flow.sdc : top level, layout flow with scan_en free
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]

source [file join [file dirname [info script]] aurochs_dbf.common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en gets no case analysis here, so the shift paths between flops are
# timed at the functional period and get hold repair.
set_input_delay {*}$clk_outside -max 400 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0   [get_ports scan_en]

# scan_en changes only between shift and capture, at the 100 MHz shift rate,
# and its tree needs more than this 1 ns cycle. Sign-off times its setup and
# hold in the shift mode, where it is a clk input with its 400 ps budget
# and no case analysis. The flow drops its setup check here and keeps its
# hold check and that of every shift path.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Input hold against the die's clock
# ----------------------------------------------------------------------------

# The top's mean clock arrival counts its own registers only. The die's mean,
# which flat timing and the feeder see, also counts the slices' registers and
# lies 16 ps earlier at FF (flat timing of the 150.39 um layouts). The flow
# therefore repairs the inputs timed by clk for hold against a reference
# 25 ps earlier. The sign-off budget stays at 0 ps from the die's mean.
set_input_delay {*}$clk_outside -min -25 $cin_inputs
set_input_delay {*}$clk_outside -min -25 $clk_scan_in
