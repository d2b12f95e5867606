# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL)_backend.tcl
load_corners 3_3_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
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

# Left on, the tree builder gives the SRAMs a tree of their own that runs well
# ahead of the registers, so their clock pins join the register tree later.
# An SRAM whose clock already passes a gate in the netlist stops the stage.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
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
puts "macros held off the tree: [expr {[llength $macro_clocks] / 3}]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Bounds on skew and slew are options of the layout program, so they come
# from its hook when there is one.
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buf -apply_ndr $clock_ndr]
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
# The tree builder moves a clock gate towards the middle of its branch (up to
# 10.1 um in release 1.2), and a gate held FIRM through the tree made every
# register's insertion 48 ps longer and the skew twice as large. Each gate
# is put back where placement left it, beside its registers, once the tree
# is built, and the detailed placement below legalizes it there.
set placed_gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    lappend placed_gates $inst [$inst getOrient] [$inst getLocation]
  }
}
clock_tree_synthesis {*}$cts_options
foreach {inst orient location} $placed_gates {
  $inst setOrient $orient
  $inst setLocation {*}$location
}
puts "clock gates put back where placement left them: [expr {[llength $placed_gates] / 3}]"

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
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
# leaves reached from the root without a gate qualify, or the macro would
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
    error "no ungated leaf buffer on [$root getName] for the macro clock pins"
  }
  return $leaves
}

# Each macro gets a buffer of its own beside its pins, fed from the input of
# the nearest leaf. Joining the leaf net itself put the macros 170 ps behind
# the registers, from the long branch on a leaf that already drives 64 pins.
set macro_buffer [[ord::get_db] findMaster $clock_root_buf]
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
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now.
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
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 1
stage_summary 4_1_cts

save_stage 4_1_cts
