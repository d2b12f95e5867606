# ============================================================================
# top_cts.tcl : top clock trees, PHY clock lead, repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL)_backend.tcl
load_corners 3_3_place

set db    [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# SRAM and PHY clock pins off the tree
# ----------------------------------------------------------------------------

# Port net that a clock net comes from, through buffers and inverters
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $net }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      return [clock_root [[$inst findITerm A] getNet]]
    }
    error "clock net [$net getName] is driven by [$inst getName] ($master), not from a port"
  }
  error "clock net [$net getName] has no driver"
}

# The slices stay on the tree, which reads their insertion from the
# max_clock_tree_path of their views and balances their flops against the
# top's registers. An SRAM whose clock already passes a gate in the netlist
# stops the stage.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} { continue }
  set pins {}
  set root NULL
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set root [clock_root [$iterm getNet]]
    lappend pins $iterm
    odb::dbITerm_disconnect $iterm
  }
  if {[llength $pins]} {
    lappend macro_clocks $inst $pins $root
  }
}
puts "SRAMs held off the tree: [expr {[llength $macro_clocks] / 3}]"

set phy [$block findInst $phy_instance]
set phy_pin [$phy findITerm $phy_clock_pin]
set clock_port_net [$phy_pin getNet]
odb::dbITerm_disconnect $phy_pin

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buf -apply_ndr $clock_ndr]
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
# The tree builder moves a clock gate towards the middle of its branch, which
# took one broadcast gate 90 um from 47 of its 48 registers. Gates are held
# where placement put them, beside their registers, while the tree is built.
set held_gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_gates $inst
  }
}
clock_tree_synthesis {*}$cts_options
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}
puts "clock gates held in place during the tree: [llength $held_gates]"

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Nets of a tree, from its root through the tree's buffers. A clock gate
# ends the walk, so no net behind a gate is returned.
proc tree_nets {net} {
  set found [list $net]
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] ne "A"} { continue }
    set inst [$load getInst]
    if {[[$inst getMaster] getName] ni $::clock_buffers} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output]
    }
  }
  return $found
}

# A leaf is a tree buffer whose output drives register clock pins. Only
# leaves reached from the root without a gate qualify, or the SRAM would
# miss every access made while that gate is shut. A buffer that drives clock
# gates alone is no leaf: the tree builder starts gates early, and an SRAM
# fed from such a branch ran 68 ps ahead of the registers at the top.
proc ungated_leaves {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
                && ![string match $::clock_gate_cells [$master getName]]} {
        incr registers
      }
    }
    if {$driver ne "NULL" && $registers} { lappend leaves $driver }
  }
  if {![llength $leaves]} {
    error "no ungated leaf buffer on [$root getName] for the SRAM clock pins"
  }
  return $leaves
}

# Each SRAM gets a buffer beside its clock pin, fed from the input of the
# nearest leaf, so that it is one stage deep below the same branch as the
# registers around it.
set macro_buffer [$db findMaster $clock_root_buf]
create_ndr -name macro_clock -width $macro_clock_width -spacing $macro_clock_spacing
set index 0
foreach {macro pins root} $macro_clocks {
  if {![info exists leaves($root)]} {
    set leaves($root) [ungated_leaves $root]
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest NULL
  set best inf
  foreach leaf $leaves($root) {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  odb::dbITerm_connect [$buffer findITerm A] $feed
  odb::dbITerm_connect [$buffer findITerm Y] $net
  foreach iterm $pins {
    odb::dbITerm_connect $iterm $net
  }
  assign_ndr -ndr macro_clock -net [$net getName]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "  %-40s from %s, %.1f um" [$macro getName] [$feed getName] [ord::dbu_to_microns $best]]
  incr index
}

# ----------------------------------------------------------------------------
# PHY clock chain
# ----------------------------------------------------------------------------

# The chain starts on the port net ahead of the tree's root, so the PHY pin
# sees the edge before any register does. Its cells and nets are kept from
# repair, which would otherwise size the lead away.
set chain_master [$db findMaster $phy_clock_buffer]
set net $clock_port_net
set chain_cells {}
foreach point $phy_clock_path {
  set stage [llength $chain_cells]
  set cell [odb::dbInst_create $block $chain_master phy_clock_buf_$stage]
  set next [odb::dbNet_create $block phy_clock_$stage]
  $next setSigType CLOCK
  odb::dbITerm_connect [$cell findITerm A] $net
  odb::dbITerm_connect [$cell findITerm Y] $next
  $cell setLocation {*}[lmap value $point {ord::microns_to_dbu $value}]
  $cell setPlacementStatus PLACED
  assign_ndr -ndr macro_clock -net [$next getName]
  lappend chain_cells $cell
  set net $next
}
odb::dbITerm_connect $phy_pin $net
puts "PHY clock: [llength $chain_cells] buffers from port net [$clock_port_net getName]"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets one buffer. Ports that feed logic, a slice
# pin or more than one cell get one of their own, placed at the pin. The
# port side of each is kept from repair, which otherwise removed nine of them
# on the AHB-Lite inputs or hung further loads on the port net.
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || $name in $clock_ports} { continue }
  set pins [$net getITerms]
  if {![llength $pins]} { continue }
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} { continue }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -location $location \
    -buffer_name port_buf -net_name port_net
  lappend buffered $name
}
puts "port buffers: [llength $buffered]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} { continue }
  foreach pin [$net getITerms] {
    set is_port_side [expr {[$bterm getIoType] eq "INPUT" ? [$pin isInputSignal] : [$pin isOutputSignal]}]
    if {$is_port_side && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
    }
  }
}
detailed_placement
foreach cell $chain_cells {
  set_dont_touch [get_cells [$cell getName]]
  set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_again -placement

report_clock_skew -setup -corner slow
report_clock_skew -hold  -corner fast
report_clock_latency -corner slow

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/top_clock_report.tcl
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 1
report_checks -path_delay min -corner fast -to [get_pins u_phy/tx_data*] -digits 1
stage_summary 4_1_cts

save_stage 4_1_cts
