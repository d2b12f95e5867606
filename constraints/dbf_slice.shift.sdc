# ============================================================================
# dbf_slice.shift.sdc : slice partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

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

# scan_en is high while the chains shift and falls for each capture cycle, so
# it gets no case analysis here. Its transitions are timed into every scan
# flop and clock gate with the slice's port budget.
set_input_delay {*}$clk_outside -max $slice_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0             [get_ports scan_en]
