# ============================================================================
# aurochs_dbf.shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]

source [file join [file dirname [info script]] aurochs_dbf.common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is high while the chains shift and falls for each capture cycle, so
# it gets no case analysis here. The tester drives both clocks in phase, and
# one enable serves both domains, so it is timed as a clk input with the chain
# ends' budget and reaches the hclk registers as a path between the two.
set_input_delay {*}$clk_outside -max 400 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0   [get_ports scan_en]
