# ============================================================================
# dbf_slice.flow.sdc : slice partition, layout flow with scan_en free
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]

source [file join [file dirname [info script]] dbf_slice.common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en gets no case analysis here, so the shift paths between flops are
# timed at the functional period and get hold repair.
set_input_delay {*}$clk_outside -max $slice_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0             [get_ports scan_en]

# scan_en changes only between shift and capture, at the 100 MHz shift rate,
# and its tree needs more than this 1 ns cycle. Sign-off times its setup and
# hold in the shift mode, where it is a clk input with its port budget
# and no case analysis. The flow drops its setup check here and keeps its
# hold check and that of every shift path.
set_false_path -setup -from [get_ports scan_en]
