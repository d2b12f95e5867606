# ============================================================================
# top.tcl : layout settings shared by every die of the top level
# ============================================================================

# Each die's own settings (flow/settings/LEVEL.tcl) source this file first,
# then give the outline, the block and macro places, the pins and the bumps.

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

set site             asap7sc7p5t

# PHY on the south edge, with a halo free of cells
set phy_instance     u_phy
set phy_halo         10.0
set phy_width        120.0
set phy_height       48.0

# Corner-turn banks stand in facing pairs, whose pins meet in the gap
# between them, and the pairs abut back to back.
set bank_pattern     u_ct_bank
set bank_count       8

# The registers that drive the PHY are held to the lower 4.32 um of the
# output row, so that every lane drops straight onto its pin over the same
# short M5 wire.  The rest of the row stays free for the wires that turn
# toward their register.
set output_row       8.10
set output_stage     {u_output_pack.tx_data* u_output_pack.tx_ctrl*}
set output_cells     4.32

set slot_map_pattern u_slot_map
set slot_map_gap     4.0

# Rows stop this far from every macro
set macro_halo       1.08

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
# them, so that no PHY current has to cross M8 sideways to reach M9.  Each
# die sets the M9 offset from its PHY position.
set phy_vdd_pin      5.0
set m9_width         1.60
set m9_pitch         20.00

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
set bump_pitch       40.0
set bump_sites [dict create VDD {} VSS {}]

# The PHY has its own supply: a bump over every one of its pins, at a 20 um
# pitch for each rail, on either side of its mid-height.
proc add_phy_bumps {} {
  global bump_sites phy_x phy_width phy_height phy_vdd_pin m9_pitch rail_rise
  foreach {net pin rise} [list VDD $phy_vdd_pin $rail_rise VSS [expr {$phy_vdd_pin + $m9_pitch / 2}] -$rail_rise] {
    for {set x [expr {$phy_x + $pin}]} {$x < $phy_x + $phy_width} {set x [expr {$x + $m9_pitch}]} {
      dict lappend bump_sites $net [list $x [expr {$phy_height / 2 + $rise}]]
    }
  }
}

# Over the rest of the die both rails sit on a 40 um lattice, VSS offset by
# half a pitch both ways.  A lattice site inside one of the die's keep-out
# boxes {x_min y_min x_max y_max}, or whose pad would come closer than the
# gap to a pad already placed, is left out.
proc add_lattice_bumps {keepouts} {
  global bump_sites bump_pitch bump_pad bump_gap m9_offset m9_pitch die_width die_height
  foreach {net x_first y_first} [list VDD $m9_offset [expr {$bump_pitch / 2}] \
                                      VSS [expr {$m9_offset + $m9_pitch / 2}] $bump_pitch] {
    for {set x $x_first} {$x + $bump_pad / 2 < $die_width} {set x [expr {$x + $bump_pitch}]} {
      if {$x < $bump_pad / 2} { continue }
      for {set y $y_first} {$y < $die_height - $bump_pad} {set y [expr {$y + $bump_pitch}]} {
        set clear 1
        foreach box $keepouts {
          lassign $box x_min y_min x_max y_max
          if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} { set clear 0 }
        }
        if {!$clear} { continue }
        foreach placed [concat {*}[dict values $bump_sites]] {
          lassign $placed placed_x placed_y
          if {hypot($x - $placed_x, $y - $placed_y) < $bump_pad + $bump_gap} { set clear 0 }
        }
        if {$clear} { dict lappend bump_sites $net [list $x $y] }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Every die follows the spare plan of the top module, with clusters of its
# own beside the same units.
set spare_plan       $::env(FLOW_DIR)/settings/aurochs_dbf.spares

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

# Chains 0 to 7 run inside the slices, two each.  The top's own flops form
# chains 8 and 9 on clk and 10 on hclk.
set slice_chains     {u_slice0 {0 1} u_slice1 {2 3} u_slice2 {4 5} u_slice3 {6 7}}
set clock_chains     {clk {8 9} hclk {10}}
set scan_band        10.0
set sync_pattern     {*sync*}
