# ============================================================================
# dbf_slice.tcl : layout settings of the slice partition
# ============================================================================

set top              dbf_slice
set vt_flavours      {RVT LVT}
set macro_masters    {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}

# The kit's register file puts its M4 supply bars 24 nm from its signal pins,
# closer than the wide-metal spacing, so the flow reads a copy of its LEF with
# the bar ends pulled back (flow/trim_supply_bars.py).
set macro_lef_copies {fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is the one derived at RTL freeze (specification, section 10.2):
# the routed slice of the first layout held 11,597 um2 of cells, taps and
# SRAMs, and at 53% that needs a core of sqrt(11,597 / 0.53) = 147.9 um,
# 148.23 um on the 0.27 um rows, for an outline of 150.39 um.
set core_side        148.23
set core_margin      1.08
set site             asap7sc7p5t
set target_util      0.53
# At the floorplan the core holds the synthesized cells, taps and SRAMs
# (49.0%); the scan swap then adds 2.6 points and the allowance for repair
# and the clock tree 2.3 more.
set util_band        {0.47 0.54}

# Macros stand upright in a column on the west edge and in a row on the north
# edge, with the M4 pins of their west side turned to face east. The west
# column is mirrored (MY). The north row is turned by R180, which also brings
# the clock pins from the core top down to the lower end of each macro, next
# to the free rows.
set macro_west         {u_weight_mem0 u_weight_mem1 u_weight_mem2}
set macro_north        {u_history_mem0 u_history_mem1 u_weight_mem3 u_coef_mem u_slot_buf_mem}
set macro_west_orient  MY
set macro_north_orient R180
set macro_clock_pins   {clk wclk rclk}
set macro_halo         3.0
set macro_channel      6.0

# All signal pins sit near the southeast corner.
set pins_east        {bc_* cfg_*}
set pins_east_span   {0 60}
set pins_east_layer  M4
set pins_south_span  {70 142}
set pins_south_layer M5

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_pitch         5.40
set m5_offset        1.50
set m6_width         0.288
set m6_pitch         5.40
set m6_offset        1.50
set supply_pin_layer M6

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------

set signal_layers    M2-M6
set top_layer        M6
set place_density    0.60
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Clock gates, and how far one may stand from its registers' centroid after
# global placement
set clock_gate_cells ICG*
set gate_distance    10.0

# Synthesis folds the synchronous reset of a few port registers into a gate
# right at the port. Placement puts this buffer on such inputs, so that every
# port meets a buffer or a register.
set port_buffer      BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      2
set scan_band        10.0
set sync_pattern     {*sync*}
