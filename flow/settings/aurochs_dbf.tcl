# ============================================================================
# aurochs_dbf.tcl : layout settings of the L-shaped die
# ============================================================================

source $::env(FLOW_DIR)/settings/top.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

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

# The die is a polygon that leaves out the notch at the northeast corner.
set die_outline [list \
  0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
  $notch_x $die_height  0 $die_height]
set core_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]

# ----------------------------------------------------------------------------
# Blocks and macros
# ----------------------------------------------------------------------------

# Slice copies by grid cell, each turning its southeast pin corner toward
# the center column
set pitch [expr {$slice_side + $channel}]
set slice_places [dict create]
foreach {name column row orientation} {
  u_slice0 0 0 MX
  u_slice1 2 0 R180
  u_slice2 1 1 R0
  u_slice3 0 1 R0
} {
  dict set slice_places $name [list [expr {$column * $pitch}] [expr {$row * $pitch}] $orientation]
}

# PHY on the south edge in the center column
set phy_x            [expr {$slice_side + $channel + ($slice_side - $phy_width) / 2}]

# One bank row above the PHY halo and the output row, reaching half way into
# both channels beside the column to widen the gaps.  Layer 0 and layer 1
# banks of the same half and slot range form a pair.  A row is
# {x y width top_limit banks}.
set bank_rows [list [list [expr {$pitch - $channel / 2}] [expr {$phy_height + $phy_halo + $output_row}] \
                          [expr {$slice_side + $channel}] $slice_side {0 2 1 3 4 6 5 7}]]

# Slot maps in the strip, by the carrier input on the notch's south face,
# centred between u_slice1 and the notch
set slot_map_offset  30.0
set slot_map_x       [expr {$notch_x + $slot_map_offset}]
set slot_map_span    [list $slice_side $notch_y]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Clocks and resets sit right at the notch's inner corner.  The carrier
# stream enters on the notch's south face, after the scan ports of the top
# chains and of u_slice1 and u_slice2, and AHB-Lite enters on the notch's
# west face.  The scan ports of u_slice0 and u_slice3 leave on the west die
# edge at the mouth of the channel between them, which both pin corners
# face, because the 400 ps port budget does not reach the notch.  Pins on
# the notch faces stop short of the edge by the notch gap, or their ends
# touch the blockage that stands for the cut-away corner.  A group is
# {edge x|y at inward start step layers limit patterns}.
set pin_pitch        1.104
set corner_gap       2.0
set notch_pin_gap    0.144
set west_edge_pins   {scan_in[0] scan_in[1] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[6] scan_out[7]}
set pin_groups [list \
  [list x 0 1 [expr {$slice_side + ($channel - ([llength $west_edge_pins] - 1) * $pin_pitch) / 2}] \
        $pin_pitch M4 $die_height $west_edge_pins] \
  [list y [expr {$notch_y - $notch_pin_gap}] -1 [expr {$notch_x + $corner_gap}] \
        $pin_pitch M5 [expr {$die_width - $corner_gap}] {clk rst_n scan_* cin_*}] \
  [list x [expr {$notch_x - $notch_pin_gap}] -1 [expr {$notch_y + $corner_gap}] \
        $pin_pitch M4 [expr {$die_height - $corner_gap}] {hclk hresetn ahb_*}]]

# ----------------------------------------------------------------------------
# Power grid and bumps
# ----------------------------------------------------------------------------

set m9_offset        [expr {fmod($phy_x + $phy_vdd_pin, $m9_pitch)}]

add_phy_bumps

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

# The lattice stays out of the notch and off the strip's bump row.
set strip_x [expr {$notch_x - $bump_pad / 2}]
add_lattice_bumps [list \
  [list $strip_x [expr {$notch_y - $bump_pad / 2}] 1e9 1e9] \
  [list $strip_x [expr {$strip_y - $bump_pad}] 1e9 [expr {$strip_y + $bump_pad}]]]
