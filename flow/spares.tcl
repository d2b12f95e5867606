# ============================================================================
# spares.tcl : spare cells in clusters beside their units' registers
# ============================================================================

# Runs after the first global placement, before the scan stitch, at both
# levels. The plan (flow/settings/LEVEL.spares, or the file that the level's
# settings name as spare_plan) gives each cluster's mix, its box size and
# the registers that it serves. A cluster's box is centred
# as near to those registers' centroid as the keepout from macros, blocks and
# blockages and the rows allow. The spares are placed on free sites inside
# the box and held FIRM, so that later placement works round them.
#
#   gates   inputs on the cluster's tie cells, output open, dont_touch
#   flops   D on the cluster's low tie, SE on scan_en, CLK on the root net
#           of the cluster's clock (the ungated tree once the tree is
#           built); the stitch that follows puts SI and QN on a chain
#   ties    dont_touch
#
# The boxes are written to 3_1_spares.boxes for the checks and the report.

source $::env(FLOW_DIR)/common.tcl
if {[info exists block_liberty]} {
  lappend liberty {*}$block_liberty
}
load_stage 3_1_global

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

if {[info exists spare_plan]} {
  set plan_file $spare_plan
} else {
  set plan_file $flow_dir/settings/$::env(LEVEL).spares
}
set mix {}
set clusters {}
set plan [open $plan_file]
foreach line [split [read $plan] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} { continue }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell    { lappend mix [lrange $words 1 4] }
    box     { lassign [lrange $words 1 2] box_width box_height }
    keepout { set keepout [lindex $words 1] }
    pin_keepout { set pin_keepout [lindex $words 1]; set pin_masters [lrange $words 2 end] }
    cluster { lappend clusters [list [lindex $words 1] [lindex $words 2] [lrange $words 3 end]] }
    default { error "spares: unknown line in $plan_file: $line" }
  }
}
close $plan
foreach name {box_width box_height keepout pin_keepout} {
  if {![info exists $name]} { error "spares: $plan_file gives no $name" }
}

proc um {value} { expr {round($value * $::dbu)} }
proc to_um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Where a box may not go
# ----------------------------------------------------------------------------

# Macros and hardened blocks with the keepout round them, and every placement
# blockage as it stands. An SRAM's pin edge gets the wider pin keepout, so
# that no cluster stands in the logic at its pins.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set margins [lrepeat 4 [um $keepout]]
  set pin_macro 0
  foreach pattern $pin_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} { set pin_macro 1 }
  }
  if {$pin_macro} {
    set pins_x0 inf
    set pins_y0 inf
    set pins_x1 -inf
    set pins_y1 -inf
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set pin [$iterm getBBox]
      set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
      set pins_y0 [expr {min($pins_y0, [$pin yMin])}]
      set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
      set pins_y1 [expr {max($pins_y1, [$pin yMax])}]
    }
    if {$pins_x1 - $pins_x0 < $pins_y1 - $pins_y0} {
      set side [expr {$pins_x0 - [$box xMin] < [$box xMax] - $pins_x1 ? 0 : 2}]
    } else {
      set side [expr {$pins_y0 - [$box yMin] < [$box yMax] - $pins_y1 ? 1 : 3}]
    }
    lset margins $side [um $pin_keepout]
  }
  lassign $margins west south east north
  lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
                         [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows by their lower edge: x extent, site width, orientation
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_bottoms [lsort -integer [dict keys $rows]]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# A box is good if it meets no keepout, no other cluster's box, and every row
# that it spans covers its whole width.
proc box_fits {box taken} {
  foreach other [concat $::keepouts $taken] {
    if {[overlaps $box $other]} { return 0 }
  }
  lassign $box x0 y0 x1 y1
  for {set y $y0} {$y < $y1} {incr y $::row_height} {
    if {![dict exists $::rows $y]} { return 0 }
    set covered 0
    foreach segment [dict get $::rows $y] {
      lassign $segment rx0 rx1
      if {$rx0 <= $x0 && $x1 <= $rx1} { set covered 1 }
    }
    if {!$covered} { return 0 }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Registers of a cluster
# ----------------------------------------------------------------------------

proc cluster_registers {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { continue }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Place a cluster
# ----------------------------------------------------------------------------

# Fixed cells (taps) already in the rows
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_at {x y width} {
  set box [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
  foreach other $::fixed {
    if {[overlaps $box $other]} { return 0 }
  }
  return 1
}

proc net_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "spares: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "spares: port $name has no net" }
  return $net
}

set scan_enable [net_of_port scan_en]
set width  [um $box_width]
set height [expr {round([um $box_height] / double($row_height)) * $row_height}]
set taken  {}
set boxes  [open $results_dir/3_1_spares.boxes w]
puts $boxes "# generated by flow/spares.tcl from [file tail $plan_file]: cluster clock registers centroid_um box_um (x0 y0 x1 y1)"
set total_cells 0
set total_area 0.0

foreach cluster $clusters {
  lassign $cluster name clock patterns
  set registers [cluster_registers $patterns]
  if {![llength $registers]} { error "spares: no registers match cluster $name ($patterns)" }
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    set box [$register getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  set centre_x [expr {$sum_x / [llength $registers]}]
  set centre_y [expr {$sum_y / [llength $registers]}]

  # The nearest good box, its lower left on the site grid and a row edge,
  # searched outward in rings of one row
  set best {}
  set best_distance inf
  set core [$block getCoreArea]
  for {set ring 0} {$ring < 400 && $best eq ""} {incr ring} {
    set reach [expr {$ring * $row_height}]
    foreach dy [list -$reach $reach] {
      for {set dx -$reach} {$dx <= $reach} {incr dx $row_height} {
        lappend candidates [list $dx $dy] [list $dy $dx]
      }
    }
    foreach offset $candidates {
      lassign $offset dx dy
      set x0 [expr {round($centre_x + $dx - $width / 2.0)}]
      set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
      set y0 [expr {round($centre_y + $dy - $height / 2.0)}]
      set index [lsearch -sorted -integer -bisect $row_bottoms $y0]
      if {$index < 0} { continue }
      set y0 [lindex $row_bottoms $index]
      set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
      if {![box_fits $box $taken]} { continue }
      set distance [expr {abs($x0 + $width / 2.0 - $centre_x) + abs($y0 + $height / 2.0 - $centre_y)}]
      if {$distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
    set candidates {}
  }
  if {$best eq ""} { error "spares: no room for cluster $name" }
  lappend taken $best
  lassign $best x0 y0 x1 y1

  # Tie cells first, then the mix kind by kind, left to right along each row
  # of the box with one free site after each cell
  set order {}
  foreach entry $mix {
    lassign $entry kind master count
    if {[string match tie* $kind]} { set order [linsert $order 0 $entry] } else { lappend order $entry }
  }
  set x $x0
  set y $y0
  set ties [dict create]
  set cells {}
  foreach entry $order {
    lassign $entry kind master_name count tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set cell_width [$master getWidth]
    for {set i 0} {$i < $count} {incr i} {
      while {1} {
        if {$x + $cell_width > $x1} {
          set x $x0
          incr y $row_height
        }
        if {$y >= $y1} { error "spares: cluster $name does not fit its box" }
        if {[free_at $x $y $cell_width]} { break }
        incr x $site_width
      }
      set inst_name spare_${name}_${kind}_$i
      set inst [odb::dbInst_create $block $master $inst_name]
      set orient ""
      foreach segment [dict get $rows $y] {
        lassign $segment rx0 rx1 row_orient
        if {$rx0 <= $x && $x + $cell_width <= $rx1} { set orient $row_orient }
      }
      if {$orient eq ""} { error "spares: no row under $inst_name" }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend fixed [list $x $y [expr {$x + $cell_width}] [expr {$y + $row_height}]]
      incr x [expr {$cell_width + $site_width}]
      lappend cells [list $inst $kind $tie]
      if {[string match tie* $kind]} {
        set net [odb::dbNet_create $block spare_${name}_$kind]
        odb::dbITerm_connect [$inst findITerm [expr {$kind eq "tielo" ? "L" : "H"}]] $net
        dict set ties $kind $net
      }
      incr total_cells
      set total_area [expr {$total_area + [to_um $cell_width] * [to_um $row_height]}]
    }
  }

  # Connections
  set clock_net [net_of_port $clock]
  foreach cell $cells {
    lassign $cell inst kind tie
    if {[string match tie* $kind]} {
      set_dont_touch [get_cells [$inst getName]]
      continue
    }
    if {![dict exists $ties $tie]} { error "spares: cluster $name has no $tie cell for $kind" }
    set tie_net [dict get $ties $tie]
    if {$kind eq "flop"} {
      odb::dbITerm_connect [$inst findITerm D]   $tie_net
      odb::dbITerm_connect [$inst findITerm SE]  $scan_enable
      odb::dbITerm_connect [$inst findITerm CLK] $clock_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      if {[$iterm isInputSignal]} {
        odb::dbITerm_connect $iterm $tie_net
      }
    }
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach kind [dict keys $ties] {
    set_dont_touch [get_nets [[dict get $ties $kind] getName]]
  }

  puts $boxes [format "%s %s %d %.3f %.3f %.3f %.3f %.3f %.3f" $name $clock [llength $registers] \
    [to_um $centre_x] [to_um $centre_y] [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
  puts [format "spare cluster %-8s %-4s %5d registers, centroid (%.1f, %.1f), box (%.2f %.2f %.2f %.2f), %.1f um away" \
    $name $clock [llength $registers] [to_um $centre_x] [to_um $centre_y] \
    [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1] [to_um $best_distance]]
}
close $boxes

puts [format "spares: %d cells, %.2f um2, in %d clusters" $total_cells $total_area [llength $clusters]]
save_stage 3_1_spares
