# ============================================================================
# aurochs_dbf_rect.tcl : layout settings of the rectangular derivative
# ============================================================================

source $::env(FLOW_DIR)/settings/top.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two columns and two rows of slices above a south band that holds the PHY,
# the corner-turn banks, the slot maps, all of the top's logic and every
# port, as the specification derives them (section 11.1):
#   channel       11.88 um, 44 rows, the widest whole number of rows
#                 within the 12 um limit
#   band          80.19 um, 297 rows: PHY 48 um, halo 10 um, output row
#                 8.1 um and 14.09 um for the wires that cross north of the
#                 output row; 189 ports at 0.384 um on the west edge
#   die width     2 S + channel          = 312.66 um
#   die height    2 S + channel + band   = 392.85 um
set channel          11.88
set band_height      80.19
set die_width        [expr {2 * $slice_side + $channel}]
set die_height       [expr {2 * $slice_side + $channel + $band_height}]
set die_outline      [list 0 0 $die_width 0 $die_width $die_height 0 $die_height]
set core_area        [expr {$die_width * $die_height}]

# ----------------------------------------------------------------------------
# Blocks and macros
# ----------------------------------------------------------------------------

# The west column at R0 and the east column at MY turn every slice's bc_
# and cfg_ edge toward the vertical channel.  The south pair's pin corners
# meet the band at the channel's foot, the north pair's the horizontal
# channel.
set pitch [expr {$slice_side + $channel}]
set slice_places [dict create]
foreach {name column row orientation} {
  u_slice0 0 0 R0
  u_slice1 1 0 MY
  u_slice2 1 1 MY
  u_slice3 0 1 R0
} {
  dict set slice_places $name [list [expr {$column * $pitch}] [expr {$band_height + $row * $pitch}] $orientation]
}

# PHY in the middle of the south edge, under the vertical channel
set phy_x            [expr {($die_width - $phy_width) / 2}]

# A column along the west edge is kept for the ports and their buffers.
set port_column      4.32

# One bank row on each side of the PHY, on the south edge: the half that is
# written from the west end (banks 0 to 3) west of the PHY, the other east of
# it.  Each row ends a macro halo short of the PHY halo, the west one a
# macro halo east of the port column and the east one on the die edge.
set bank_west_x      [expr {$port_column + $macro_halo}]
set bank_west_end    [expr {$phy_x - $phy_halo - 2 * $macro_halo}]
set bank_east_x      [expr {$phy_x + $phy_width + $phy_halo + 2 * $macro_halo}]
set bank_rows [list \
  [list $bank_west_x 0.0 [expr {$bank_west_end - $bank_west_x}] $band_height {0 2 1 3}] \
  [list $bank_east_x 0.0 [expr {$die_width - $bank_east_x}] $band_height {4 6 5 7}]]

# Slot maps at the west end above the bank row, pins west toward the
# carrier input
set slot_map_x       30.0
set slot_map_span    [list 42.0 $band_height]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port lies on the band's west edge, next to the feeder-link block.
# The pins alternate between M4 and M6, so each layer has them at 0.768 um,
# and the 189 pins span 72.2 um, centred in the band.  Scan lies to the
# south, then AHB-Lite, the clocks and resets, and the carrier stream next
# to the slot maps.  A group is {edge x|y at inward start step layers limit
# patterns}.
set pin_step         0.384
set pin_layers       {M4 M6}
set port_patterns    {scan_* ahb_* clk rst_n hclk hresetn cin_*}
set port_count       189
set pin_first        [expr {($band_height - ($port_count - 1) * $pin_step) / 2}]
set pin_groups [list [list x 0 1 $pin_first $pin_step $pin_layers [expr {$band_height - 2.0}] $port_patterns]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# No top signal runs over a slice, because the slice's sign-off and
# parasitics hold no wire above its M6.  The router gets M7 obstructions
# over every slice once the grid is built.
set block_route_keepout {dbf_slice {M7}}

# The south pair is a row of blocks that the top's signals cross only
# through the vertical channel. A net with pins outside the channel both in
# the band and north of the row (the far pair's south edges and the
# horizontal channel) is split by a buffer where the two channels meet.
set route_crossings [list [list $band_height [expr {$band_height + $slice_side}] \
  $slice_side [expr {$slice_side + $channel}] [expr {$band_height + $slice_side + $channel / 2}]]]
set route_crossing_buffer BUFx12f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The far pair's chain ends lie 230 to 330 um from the scan ports.  Each of
# their chains ends on a top scan flop beside the slice's pins, on the
# ungated clk tree, which leaves the whole run to the port a cycle of its
# own.
set scan_pipeline    {u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Power grid and bumps
# ----------------------------------------------------------------------------

set m9_offset        [expr {fmod($phy_x + $phy_vdd_pin, $m9_pitch)}]

add_phy_bumps
add_lattice_bumps {}
