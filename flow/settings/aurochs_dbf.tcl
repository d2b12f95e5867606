# ============================================================================
# aurochs_dbf.tcl : layout settings of the top level
# ============================================================================

set top              aurochs_dbf
set vt_flavours      {RVT LVT}
set macro_masters    {fakeram_256x64 fakeram7_64x28}

# The slice views come from the slice's latest database, the PHY views from
# the project's own generator.
set views_root       [file normalize $::env(FLOW_DIR)/../views/element_phy]
set slice_views      [file normalize $::env(SLICE_VIEWS_DIR)]
set block_lefs       [list $slice_views/dbf_slice.lef $views_root/element_phy.lef]
set block_liberty    [list $slice_views/dbf_slice_ss.lib $views_root/element_phy_ss.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The slice side S is the slice die: its core side plus both margins.
set slice_settings [interp create]
$slice_settings eval [list source $::env(FLOW_DIR)/settings/dbf_slice.tcl]
set slice_side [expr {[$slice_settings eval {set core_side}] + 2 * [$slice_settings eval {set core_margin}]}]
interp delete $slice_settings

# Three columns of slices with two channels, two rows with one.  With the
# outline of RTL freeze, S = 150.39 um, and 10.26 um channels (38 rows of
# 0.27 um), as the specification derives them (section 10.1):
#   die width     3 S + 2 channels = 471.69 um
#   die height    2 S + 1 channel  = 311.04 um
#   notch         S wide (32% of the width) by 0.4 H = 124.42 um, rounded up
#                 to the 0.27 um rows, 124.47 um, which leaves a strip of
#                 36.18 um over u_slice1
#   center column S = 150.39 um wide, from the south edge: PHY 48 um, halo
#                 10 um, output row 8.1 um, banks 42 um, 42.29 um of logic
#   bank row      8 x 16.72 um in S + 1 channel, four pin gaps of 6.72 um
set channel          10.26
set notch_height     124.47
set die_width        [expr {3 * $slice_side + 2 * $channel}]
set die_height       [expr {2 * $slice_side + $channel}]
set notch_x          [expr {2 * $slice_side + 2 * $channel}]
set notch_y          [expr {$die_height - $notch_height}]
set site             asap7sc7p5t

# Slice copies by grid cell: column, row and orientation.  Each copy turns
# its southeast pin corner toward the center column.
set slice_cells {
  u_slice0 {0 0 MX}
  u_slice1 {2 0 R180}
  u_slice2 {1 1 R0}
  u_slice3 {0 1 R0}
}

# PHY on the south edge in the center column, with a halo free of cells
set phy_instance     u_phy
set phy_halo         10.0

# Corner-turn banks stand in facing pairs above the PHY halo and a row kept
# for the output stage.  The pins of each pair meet in the gap between them,
# and the pairs abut back to back.
set bank_pattern     u_ct_bank
set bank_count       8
set output_row       8.10

# The registers that drive the PHY are held to the lower 4.32 um of the
# output row, so that every lane drops straight onto its pin over the same
# short M5 wire.  The rest of the row stays free for the wires that come in
# over the banks and turn toward their register, because M4 and below are
# closed over the banks.
set output_stage     {u_output_pack.tx_data* u_output_pack.tx_ctrl*}
set output_cells     4.32

# Slot maps in the strip, by the carrier input on the notch's south face
set slot_map_pattern u_slot_map
set slot_map_offset  30.0
set slot_map_gap     4.0

# Rows stop this far from every macro
set macro_halo       1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Clocks and resets sit right at the notch's inner corner.  The carrier
# stream enters on the notch's south face, after the scan ports of the top
# chains and of u_slice1 and u_slice2, and AHB-Lite enters on the notch's
# west face.  The scan ports of u_slice0 and u_slice3 leave on the west die
# edge at the mouth of the channel between them, which both pin corners
# face, because the 400 ps port budget does not reach the notch.
set corner_pins      {clk rst_n hclk hresetn}
set west_edge_pins   {scan_in[0] scan_in[1] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[6] scan_out[7]}
set south_face_pins  {scan_* cin_*}
set west_face_pins   {ahb_*}
set west_edge_layer  M4
set south_face_layer M5
set west_face_layer  M4
set pin_pitch        1.104
set corner_gap       2.0
set notch_pin_gap    0.144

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
set m7_width         0.544
set m7_pitch         10.80
set m7_offset        2.00
# M8 carries no signals, so it is given to the rails: straps 0.96 um wide
# with 1.04 um between the rails, the long-wire spacing of the deck.  The
# offset puts VSS 1 um below and VDD 1 um above the PHY's mid-height (24 um),
# where the drop analysis feeds its current into the M7 pins.
set m8_width         0.96
set m8_pitch         4.00
set m8_offset        1.00

# The PHY's M7 supply pins alternate every 10 um, VDD first at 5 um from its
# west edge.  The M9 straps take the same 20 um pitch and run right over
# them, so that no PHY current has to cross M8 sideways to reach M9.
set phy_width        120.0
set phy_height       48.0
set phy_x            [expr {$slice_side + $channel + ($slice_side - $phy_width) / 2}]
set phy_vdd_pin      5.0
set m9_width         1.60
set m9_pitch         20.00
set m9_offset        [expr {fmod($phy_x + $phy_vdd_pin, $m9_pitch)}]

# Via pitches that keep V6 and V8 cuts apart by the deck's spacing
set v6_cut_pitch     0.078
set v8_cut_pitch     0.114

# Slot-map bars are 0.096 um tall M4 rows, and the drop analysis feeds the
# macro current into the middle of each bar.  M5 straps of both rails cross
# the bars every 1.08 um, one of each 0.27 um from the middle.  They are
# 0.216 um wide, which gives each V5 array four cuts instead of two.
set slot_map_m5_width 0.216
set slot_map_m5_pitch 1.08
set slot_map_m6_pitch 1.08

# The core M7 straps cross a slot map once for each rail, up to 3 um from the
# middle of its M6 straps.  Over the slot maps, M7 straps of both rails run
# every 1.08 um instead, on the core's own strap positions.
set slot_map_m7_pitch [expr {$m7_pitch / 5}]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Bumps are 16 um pads on M9 straps, each modeled as three source points
# along its strap.  Where a pad of one rail stands on the strap next to a
# pad of the other (10 um away), VDD sits 7 um higher and VSS 7 um lower,
# so that the pads are 17.2 um apart.
set bump_pad         16.0
set bump_gap         1.0
set rail_rise        7.0
set bump_sites [dict create VDD {} VSS {}]

# The PHY has its own supply: a bump over every one of its pins, at a 20 um
# pitch for each rail, on either side of its mid-height.
foreach {net pin rise} [list VDD $phy_vdd_pin $rail_rise VSS [expr {$phy_vdd_pin + $m9_pitch / 2}] -$rail_rise] {
  for {set x [expr {$phy_x + $pin}]} {$x < $phy_x + $phy_width} {set x [expr {$x + $m9_pitch}]} {
    dict lappend bump_sites $net [list $x [expr {$phy_height / 2 + $rise}]]
  }
}

# The strip under the notch is too low for the lattice.  It gets one row of
# bumps for each rail instead, VDD above its middle and VSS below, with a
# bump on every M9 strap.  That puts a VDD bump right over the slot maps and
# a VSS bump on either side of them.
set strip_y          [expr {($slice_side + $notch_y) / 2}]
foreach {net x_first rise} [list VDD $m9_offset $rail_rise VSS [expr {$m9_offset + $m9_pitch / 2}] -$rail_rise] {
  for {set x $x_first} {$x + $bump_pad / 2 < $die_width} {set x [expr {$x + $m9_pitch}]} {
    if {$x > $notch_x - $bump_pad / 2} { dict lappend bump_sites $net [list $x [expr {$strip_y + $rise}]] }
  }
}

# Over the rest of the die both rails sit on a 40 um lattice, VSS offset by
# half a pitch both ways.  A lattice site whose pad would come closer than
# the gap to a pad already placed is left out.
set bump_pitch       40.0
foreach {net x_first y_first} [list VDD $m9_offset [expr {$bump_pitch / 2}] \
                                    VSS [expr {$m9_offset + $m9_pitch / 2}] $bump_pitch] {
  for {set x $x_first} {$x + $bump_pad / 2 < $die_width} {set x [expr {$x + $bump_pitch}]} {
    if {$x < $bump_pad / 2} { continue }
    set strip_column [expr {$x > $notch_x - $bump_pad / 2}]
    for {set y $y_first} {$y < $die_height - $bump_pad} {set y [expr {$y + $bump_pitch}]} {
      if {$strip_column && ($y + $bump_pad / 2 > $notch_y || abs($y - $strip_y) < $bump_pad)} { continue }
      set clear 1
      foreach placed [concat {*}[dict values $bump_sites]] {
        lassign $placed placed_x placed_y
        if {hypot($x - $placed_x, $y - $placed_y) < $bump_pad + $bump_gap} { set clear 0 }
      }
      if {$clear} { dict lappend bump_sites $net [list $x $y] }
    }
  }
}

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set place_density    0.60
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Clock gates, and how far one may stand from its registers' centroid after
# global placement
set clock_gate_cells ICG*
set gate_distance    10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 7 run inside the slices, two each, and reach the top ports
# straight.  The top's own flops form chains 8 and 9 on clk and 10 on hclk.
set slice_chains     {u_slice0 {0 1} u_slice1 {2 3} u_slice2 {4 5} u_slice3 {6 7}}
set clock_chains     {clk {8 9} hclk {10}}
set scan_band        10.0
set sync_pattern     {*sync*}
