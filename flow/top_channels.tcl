# ============================================================================
# top_channels.tcl : keep the top's signals in the channels between blocks
# ============================================================================
#
# Sourced by the top's placement and global-route stages. Both procedures do
# nothing for a die whose settings name neither block_route_keepout nor
# route_crossings.
#
# block_route_keepout {MASTER {LAYER ...} ...}
#   Routing obstructions over every copy of MASTER on each LAYER, for a die
#   whose blocks' sign-off holds no top wire above them.
#
# route_crossings {{Y_LOW Y_HIGH GAP_LOW GAP_HIGH JUNCTION_Y} ...}
#   A row of blocks between Y_LOW and Y_HIGH that the top's signals cross
#   only through the channel from GAP_LOW to GAP_HIGH in x. A signal net with
#   pins both north and south of the row, outside the channel, is split by a
#   buffer at the channel's north end (its middle in x, JUNCTION_Y in y), so
#   that each part lies within reach of the channel. The global router's
#   maze stays near a part's bounding box and can't find a detour of 150 um
#   by itself, and the placement estimate would count the straight wire.

# ----------------------------------------------------------------------------
# Obstructions over the blocks
# ----------------------------------------------------------------------------

proc add_block_route_keepout {} {
  if {![info exists ::block_route_keepout]} { return }
  set block [ord::get_db_block]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::block_route_keepout $master]} { continue }
    set box [$inst getBBox]
    foreach layer_name [dict get $::block_route_keepout $master] {
      set key [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$key in $existing} { continue }
      set layer [[ord::get_db_tech] findLayer $layer_name]
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      puts "route keepout: $layer_name over [$inst getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Nets across a row of blocks
# ----------------------------------------------------------------------------

# pin_xy TERM: a pin's centre in microns, or {} where it has no shape
proc pin_xy {term kind} {
  if {$kind eq "iterm"} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      lassign [[$term getInst] getLocation] x y
    }
  } else {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# side Y X CROSSING: north, south or channel (in the channel or beside the row)
proc crossing_side {x y crossing} {
  lassign $crossing y_low y_high gap_low gap_high
  if {$x >= $gap_low && $x <= $gap_high} { return channel }
  if {$y > $y_high} { return north }
  if {$y < $y_low}  { return south }
  return channel
}

proc split_crossing_nets {tag} {
  if {![info exists ::route_crossings]} { return 0 }
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::route_crossing_buffer]
  if {$master eq "NULL"} { error "route crossings: no master $::route_crossing_buffer" }
  set split 0
  foreach crossing $::route_crossings {
    lassign $crossing y_low y_high gap_low gap_high junction_y
    set junction_x [expr {($gap_low + $gap_high) / 2}]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
      set driver_side {}
      set sides [dict create north {} south {} channel {}]
      set clocked 0
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} { set clocked 1 }
        lassign [pin_xy $iterm iterm] x y
        set side [crossing_side $x $y $crossing]
        if {[$iterm isOutputSignal]} {
          set driver_side $side
        } else {
          dict lappend sides $side $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [pin_xy $bterm bterm] x y
        set side [crossing_side $x $y $crossing]
        if {[$bterm getIoType] eq "INPUT"} {
          set driver_side $side
        } else {
          dict lappend sides $side $bterm
        }
      }
      if {$clocked || $driver_side eq ""} { continue }
      # A net crosses where it has pins outside the channel on both sides.
      # The side away from the driver goes behind the buffer; a driver in
      # the channel keeps the south side.
      set far [expr {$driver_side eq "north" ? "south" : "north"}]
      set near [expr {$far eq "north" ? "south" : "north"}]
      set near_pins [expr {[llength [dict get $sides $near]] + ($driver_side eq $near)}]
      if {![llength [dict get $sides $far]] || !$near_pins} { continue }
      set name [format "%s_cross_%d" $tag $split]
      set buffer [odb::dbInst_create $block $master $name]
      set far_net [odb::dbNet_create $block "${name}_net"]
      foreach term [dict get $sides $far] {
        if {[string match *dbITerm* $term]} {
          odb::dbITerm_disconnect $term
          odb::dbITerm_connect $term $far_net
        } else {
          $term connect $far_net
        }
      }
      odb::dbITerm_connect [$buffer findITerm A] $net
      odb::dbITerm_connect [$buffer findITerm Y] $far_net
      $buffer setLocation [ord::microns_to_dbu $junction_x] [ord::microns_to_dbu $junction_y]
      $buffer setPlacementStatus PLACED
      set_dont_touch [get_cells $name]
      puts [format "route crossing: %s splits %s, %d %s pins behind it" $name [$net getName] \
              [llength [dict get $sides $far]] $far]
      incr split
    }
  }
  puts "route crossings: $split nets split at the channel"
  return $split
}
