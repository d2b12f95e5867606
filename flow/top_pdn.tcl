# ============================================================================
# top_pdn.tcl : rails, straps, bump mesh and block connections
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
lappend liberty {*}$block_liberty
load_stage 2_2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid and mesh
# ----------------------------------------------------------------------------

# Straps on layers that a block obstructs stop at its edge, so M5 and M6 run
# in the channels and the center column only, and M7 also over the slices.
# M8 and M9 cover the whole outline.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

# The slices bring horizontal M6 supply pins, which the M7 straps cross.
define_pdn_grid -name slices -macro -cells dbf_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Every M8 strap over the PHY lands on the PHY's M7 pins of its own net
# with a full via array.
define_pdn_grid -name phy -macro -cells element_phy -voltage_domains CORE -halo 0
add_pdn_connect -grid phy -layers {M7 M8}

# The fakeram supply bars are M4 rows.  M5 straps cross them and meet the
# core M6 straps.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# A slot map is only 6 um tall, so the core M6 straps cross it once at best.
# Its own grid adds dense M5, M6 and M7 straps and takes them up to M8.  The
# banks keep the sparse grid, because M6 is the only free horizontal layer
# over them.
set slot_map_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x28] getWidth]]
set slot_map_m5_offset [expr {fmod($slot_map_width / 2 - $slot_map_m5_pitch / 4, $slot_map_m5_pitch)}]
set slot_map_m7_offset [expr {fmod($m7_offset - $slot_map_x, $slot_map_m7_pitch)}]
if {$slot_map_m7_offset < 0} { set slot_map_m7_offset [expr {$slot_map_m7_offset + $slot_map_m7_pitch}] }
define_pdn_grid -name slot_maps -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid slot_maps -layer M5 -width $slot_map_m5_width -pitch $slot_map_m5_pitch \
  -offset $slot_map_m5_offset -starts_with GROUND
add_pdn_stripe -grid slot_maps -layer M6 -width $m6_width -pitch $slot_map_m6_pitch -offset 0.5
add_pdn_stripe -grid slot_maps -layer M7 -width $m7_width -pitch $slot_map_m7_pitch \
  -offset $slot_map_m7_offset -starts_with POWER
add_pdn_connect -grid slot_maps -layers {M4 M5}
add_pdn_connect -grid slot_maps -layers {M5 M6}
add_pdn_connect -grid slot_maps -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid slot_maps -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bump sources for grid analysis
# ----------------------------------------------------------------------------

# Every source point must lie on an M9 strap of its own net, or the drop
# analysis would feed the grid somewhere else.
proc on_strap {net x y} {
  set dbu_x [ord::microns_to_dbu $x]
  set dbu_y [ord::microns_to_dbu $y]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      if {$dbu_x >= [$box xMin] && $dbu_x <= [$box xMax] && $dbu_y >= [$box yMin] && $dbu_y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set sources [open $results_dir/power_sources.toml w]
puts $sources "# generated by flow/top_pdn.tcl from the bump sites of flow/settings/$::env(LEVEL).tcl"
puts $sources "\[power\]"
dict for {net sites} $bump_sites {
  set points {}
  foreach site $sites {
    lassign $site x y
    foreach step {-1 0 1} {
      set point_y [expr {$y + $step * $bump_pad / 3}]
      if {![on_strap $net $x $point_y]} { error "bump point $x $point_y is on no M9 strap of $net" }
      lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $sites] bumps, [llength $points] source points"
}
close $sources

save_stage 2_3_pdn
