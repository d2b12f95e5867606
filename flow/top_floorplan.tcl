# ============================================================================
# top_floorplan.tcl : die outline, blocks, macros and pins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
lappend liberty {*}$block_liberty

read_lef $tech_lef
foreach lef [concat $cell_lefs $block_lefs] {
  read_lef $lef
}
read_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# The die follows the slice settings, so an abstract from an older slice
# outline would overlap its neighbours or the notch.
set slice_master [[ord::get_db] findMaster dbf_slice]
foreach size [list [$slice_master getWidth] [$slice_master getHeight]] {
  if {abs([ord::dbu_to_microns $size] - $slice_side) > 0.001} {
    error "slice abstract is [ord::dbu_to_microns $size] um, the slice settings give $slice_side um: the views are stale"
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is the die's own outline, because the slices and the PHY abut the
# die edge and place_macro keeps macros inside the core.
initialize_floorplan -site $site -die_area $die_outline -core_area $die_outline

# Rows along the south edge and under any edge that faces north would carry
# a rail on the die edge, half outside the die or cut away.  Those rows are
# removed.
set north_faces {}
foreach {x y} [lrange $die_outline 0 end] {
  if {$y > 0 && $y ni $north_faces} { lappend north_faces $y }
}
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [ord::dbu_to_microns [$box yMin]]
  set row_top [ord::dbu_to_microns [$box yMax]]
  set on_face 0
  foreach face $north_faces {
    if {abs($row_top - $face) < 0.001} { set on_face 1 }
  }
  if {$row_bottom < 0.001 || $on_face} {
    odb::dbRow_destroy $row
  }
}
source $platform_dir/openRoad/make_tracks.tcl

proc find_macro {pattern} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  if {![dict size $found]} { error "no macro instance matches $pattern" }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# ----------------------------------------------------------------------------
# PHY
# ----------------------------------------------------------------------------

set phy [find_macro $phy_instance]
if {[master_size $phy] ne [list $phy_width $phy_height]} {
  error "PHY abstract is [master_size $phy] um, the settings give $phy_width x $phy_height um"
}
place_at $phy $phy_x 0 R0

# The halo keeps cells and macros off the PHY, whose LEF blocks M1 to M7.
# The PHY is placed alone and the rows are cut around it first, because
# cut_rows takes one halo for every placed macro.  The rows stop one row
# height beyond the blockage, or the end caps that snap to the sites would
# reach into it.
create_blockage -region [list [expr {$phy_x - $phy_halo}] 0 \
  [expr {$phy_x + $phy_width + $phy_halo}] [expr {$phy_height + $phy_halo}]]
set row_halo [expr {$phy_halo + 0.27}]
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

dict for {name place} $slice_places {
  place_at [find_macro $name] {*}$place
}

# ----------------------------------------------------------------------------
# Corner-turn banks
# ----------------------------------------------------------------------------

# Each row holds facing pairs from west to east: a mirrored bank with its
# pins east, the gap, a bank at R0 with its pins west.
set banks [find_macro "*${bank_pattern}*"]
if {[llength $banks] != $bank_count} { error "[llength $banks] corner-turn banks, expected $bank_count" }
lassign [master_size [lindex $banks 0]] bank_width bank_height
foreach bank_row $bank_rows {
  lassign $bank_row x bank_y row_width top_limit order
  set bank_gap [expr {($row_width - [llength $order] * $bank_width) / ([llength $order] / 2)}]
  set bank_top [expr {$bank_y + $bank_height}]
  if {$bank_top > $top_limit || $bank_gap < 2 * $macro_halo} {
    error "a bank row does not fit: top at $bank_top um, gaps of $bank_gap um"
  }
  foreach {west east} $order {
    place_at [lindex $banks $west] $x $bank_y MY
    set x [expr {$x + $bank_width + $bank_gap}]
    place_at [lindex $banks $east] $x $bank_y R0
    set x [expr {$x + $bank_width}]
  }
  puts [format "corner-turn row from y %.2f to %.2f, pin gaps %.2f um" $bank_y $bank_top $bank_gap]
}

# ----------------------------------------------------------------------------
# Output stage row
# ----------------------------------------------------------------------------

set row_y [expr {$phy_height + $phy_halo}]
set row_box [list $phy_x $row_y [expr {$phy_x + $phy_width}] [expr {$row_y + $output_cells}]]
set region [odb::dbRegion_create $block output_row]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $row_box {ord::microns_to_dbu $value}]
set group [odb::dbGroup_create $region output_row]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $output_stage {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
}
if {$members == 0} { error "no register matches the output stage" }
puts [format "output row %.2f to %.2f um high holds %d registers" [lindex $row_box 1] [lindex $row_box 3] $members]

# ----------------------------------------------------------------------------
# Slot maps
# ----------------------------------------------------------------------------

# Stacked and centred in their span, pins west toward the carrier input
set maps [find_macro "*${slot_map_pattern}*"]
set map_height [ord::dbu_to_microns [[[lindex $maps 0] getMaster] getHeight]]
set stack_height [expr {[llength $maps] * $map_height + ([llength $maps] - 1) * $slot_map_gap}]
lassign $slot_map_span span_low span_high
set y [expr {($span_low + $span_high - $stack_height) / 2}]
foreach map $maps {
  place_at $map $slot_map_x $y R0
  set y [expr {$y + $map_height + $slot_map_gap}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set all {}
  foreach bterm [$::block getBTerms] {
    lappend all [$bterm getName]
  }
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $all] {
      if {($name eq $pattern || [string match $pattern $name]) && $name ni $names} { lappend names $name }
    }
  }
  return $names
}

# Pins lie just inside the die edge, centred on a routing track of their
# layer, because the router allows wires in the preferred direction on the
# tracks only.
proc on_track {layer_name value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [ord::microns_to_dbu $value]
  return [ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $step) * $step}]]
}

# A group runs along one edge (x: an edge at constant x), from start in steps,
# and takes its layers in turn.
set depth 0.5
set placed {}
foreach group $pin_groups {
  lassign $group axis edge inward position step layers limit patterns
  set across [expr {$edge + $inward * $depth / 2}]
  set index 0
  foreach name [ports_matching $patterns] {
    if {$name in $placed} { continue }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $across [on_track $layer $position]] \
        -pin_size [list $depth $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list [on_track $layer $position] $across] \
        -pin_size [list $width $depth]
    }
    lappend placed $name
    set position [expr {$position + $step}]
    incr index
  }
  if {$position > $limit} { error "pins along $axis = $edge overflow: [lrange $patterns 0 3]" }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: [lrange $unplaced 0 9]" }

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_1_floorplan
