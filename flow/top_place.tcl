# ============================================================================
# top_place.tcl : top-level global and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
lappend liberty {*}$block_liberty

set step $::env(PLACE_STEP)
if {$step eq "global"} {
  load_stage 2_3_pdn
} else {
  load_stage 3_2_stitch
}

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  global_placement -density $place_density -pad_left 1 -pad_right 1
  save_stage 3_1_global
  exit
}
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------

# The placer sees a gate's clock output as one net, however many registers it
# drives, so the enable logic can pull the gate far from them. A gate farther
# than gate_distance from its registers' centroid is put on the register
# nearest that centroid, and detailed placement legalizes it there.
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend registers {*}[gated_registers [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    }
  }
  return $registers
}

set moved 0
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match $clock_gate_cells [[$gate getMaster] getName]]} { continue }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} { continue }
  set registers [gated_registers $output]
  if {![llength $registers]} { continue }
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $registers]}]
  set centre_y [expr {$sum_y / [llength $registers]}]
  lassign [$gate getLocation] gate_x gate_y
  set distance [ord::dbu_to_microns [expr {round(abs($gate_x - $centre_x) + abs($gate_y - $centre_y))}]]
  if {$distance <= $gate_distance} { continue }
  set best inf
  foreach register $registers {
    lassign [$register getLocation] x y
    set offset [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$offset < $best} {
      set best $offset
      set target [list $x $y]
    }
  }
  $gate setLocation {*}$target
  puts [format "  %-50s %3d registers, centroid %.1f um away, moved" [$gate getName] [llength $registers] $distance]
  incr moved
}
puts "clock gates moved: $moved"

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/top_channels.tcl
split_crossing_nets place
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
add_block_route_keepout
global_route -allow_congestion -verbose

set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is the die's outline, whose area the die's settings give.
set free_area [expr {$core_area - $macro_area}]

puts "placement summary"
puts [format "  %-22s %s"    level           $::env(LEVEL)]
puts [format "  %-22s %d"    cells           $cells]
puts [format "  %-22s %.1f"  cell_area_um2   $cell_area]
puts [format "  %-22s %.1f"  tap_area_um2    $tap_area]
puts [format "  %-22s %.1f"  macro_area_um2  $macro_area]
puts [format "  %-22s %.1f"  core_area_um2   $core_area]
puts [format "  %-22s %.1f"  utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "  %-22s %.1f"  free_area_used_pct [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]
puts [format "  %-22s %.1f"  setup_wns_ps    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "  %-22s %.1f"  setup_tns_ps    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "  %-22s %.1f"  hold_wns_ps     [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage 3_3_place
