# ============================================================================
# eco_image.tcl : picture of an ECO's spares and new nets
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_lef $tech_lef
set lefs $cell_lefs
if {[info exists block_lefs]} {
  set lefs [concat $lefs $block_lefs]
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Area around every cell on a net of the change list, with a margin
proc eco_area {prefix margin} {
  set block [ord::get_db_block]
  set units [[$block getTech] getDbUnitsPerMicron]
  set box {}
  foreach net [$block getNets] {
    if {![string match ${prefix}* [$net getName]]} { continue }
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      set edges [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      if {![llength $box]} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
  }
  if {![llength $box]} {
    error "no net named ${prefix}*"
  }
  return [lmap edge $box sign {-1 -1 1 1} {expr {double($edge) / $units + $sign * $margin}}]
}

# New nets in the highlight colour over the placed cells and the used spares
proc save_picture {} {
  set area [eco_area $::env(ECO_NET_PREFIX) 4.0]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set nets [select -type Net -name $::env(ECO_NET_PREFIX)* -highlight 0]
  set spares [select -type Inst -name spare_* -highlight 1]
  puts "eco image: $nets nets and $spares spares highlighted in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
  save_image -resolution $::env(IMAGE_RESOLUTION) -area $area $::env(IMAGE_FILE)
}
gui::show save_picture false
