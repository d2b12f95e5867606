# ============================================================================
# clock_report.tcl : clock arrival by gate, gate enable slack
# ============================================================================

# Any missing input or tool error ends the run without a report.
proc fail {reason} {
  puts "CLOCK REPORT FAIL ($reason)"
  exit 1
}

foreach name {FLOW_DIR RESULTS_DIR LEVEL SDC_FILE SPEF_SLOW SPEF_FAST REPORT_FILE} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set inputs [list $::env(RESULTS_DIR)/6_final.odb $::env(SDC_FILE) $::env(SPEF_SLOW) $::env(SPEF_FAST)]
if {$::env(LEVEL) eq "aurochs_dbf"} {
  if {![info exists ::env(SLICE_VIEWS_DIR)]} { fail "SLICE_VIEWS_DIR is not set" }
  lappend inputs $::env(SLICE_VIEWS_DIR)/dbf_slice_ss.lib $::env(SLICE_VIEWS_DIR)/dbf_slice_ff.lib
}
foreach file $inputs {
  if {![file isfile $file]} { fail "missing $file" }
}

# ----------------------------------------------------------------------------
# Database, views and parasitics
# ----------------------------------------------------------------------------

if {[catch {
  source $::env(FLOW_DIR)/common.tcl
  source $::env(FLOW_DIR)/settings/$::env(LEVEL)_backend.tcl
  load_corners 6_final
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  read_constraints_again
} message]} {
  fail $message
}

# Drivers of nets that load nothing carry no parasitics. Any other driver
# without them means a SPEF that does not belong to the database.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line match name]} { continue }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { continue }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} { continue }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr bare }
}
if {$bare} { fail "$bare loaded nets without parasitics" }

# ----------------------------------------------------------------------------
# Clock source of every sink
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set pass_masters {BUF* INV* HB* CKINV*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Root port and nearest gate of the clock on a net, through buffers and
# inverters. A root that is no port names the cell that drives the clock.
proc clock_source {net} {
  if {[info exists ::source_of($net)]} { return $::source_of($net) }
  set source [list "undriven" ""]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [list [$bterm getName] ""] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::clock_gate_cells $master]} {
      set source [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] [$inst getName]]
    } elseif {[matches $master $::pass_masters]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    } else {
      set source [list "driven by $master [$inst getName]" ""]
    }
  }
  set ::source_of($net) $source
  return $source
}

# Sinks by group: registers, SRAM clock pins and other blocks' clock pins
set groups [dict create]
set gates  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[string match $clock_gate_cells $name]} {
    dict set gates [$inst getName] [$inst findITerm CLK]
    continue
  }
  if {[$master isBlock]} {
    set kind [expr {$name in $macro_masters ? "sram" : "block"}]
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} { continue }
    lassign [clock_source [$iterm getNet]] root gate
    dict lappend groups [list $kind $root $gate] $iterm
  }
}
if {![dict size $groups]} { fail "no clock sinks in [$block getName]" }

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin: late at SS, early at FF. An empty result
# means the pin has no clock.
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} { return "" }
  return [expr {$scene eq "slow" ? $late : $early}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set untimed {}
dict for {key iterms} $groups {
  foreach iterm $iterms {
    set name [iterm_name $iterm]
    foreach scene {slow fast} {
      set at($name,$scene) [arrival $name $scene]
    }
    if {$at($name,slow) eq "" || $at($name,fast) eq ""} { lappend untimed $name }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}

# Names lose their escapes before they are padded
proc line {pattern args} {
  lappend ::lines [format $pattern {*}[lmap value $args {string map {\\ {}} $value}]]
}

# min, mean, max and spread at both corners of a list of pins
proc spread {names} {
  set row {}
  foreach scene {slow fast} {
    set values {}
    foreach name $names {
      if {$::at($name,$scene) ne ""} { lappend values $::at($name,$scene) }
    }
    if {![llength $values]} {
      lappend row - - - -
      continue
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend row [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]
  }
  return $row
}

line "clock report %s" $top
line "  %-12s %s" database    [file normalize $::env(RESULTS_DIR)/6_final.odb]
line "  %-12s %s" parasitics  "[file normalize $::env(SPEF_SLOW)] (SS), [file normalize $::env(SPEF_FAST)] (FF)"
line "  %-12s %s" constraints [file normalize $::env(SDC_FILE)]
line "  %-12s %s" arrivals    "rising edge at the pin, late at SS (setup view), early at FF (hold view), ps"
if {$top eq "aurochs_dbf"} {
  line "  %-12s %s" registers "the top's own only, since the slices are Liberty views whose registers are not seen here"
}
line ""

# Rows: for each clock its ungated registers, the registers behind each gate
# and all of them, then the SRAM clock pins and the other blocks' clock pins
set rows {}
set roots [lsort -unique [lmap key [dict keys $groups] {lindex $key 1}]]
foreach root $roots {
  set all {}
  foreach key [lsort -index 2 [dict keys $groups]] {
    lassign $key kind key_root gate
    if {$kind ne "register" || $key_root ne $root} { continue }
    set names [lmap iterm [dict get $groups $key] {iterm_name $iterm}]
    lappend rows [expr {$gate eq "" ? "ungated registers" : "registers behind $gate"}] $root $names
    lappend all {*}$names
  }
  if {[llength $all]} { lappend rows "all registers" $root $all }
}
foreach kind {sram block} {
  foreach key [lsort [dict keys $groups]] {
    lassign $key key_kind root gate
    if {$key_kind ne $kind} { continue }
    set names [lsort [lmap iterm [dict get $groups $key] {iterm_name $iterm}]]
    set behind [expr {$gate eq "" ? "" : " behind $gate"}]
    if {$kind eq "sram"} {
      lappend rows "SRAM clock pins$behind" $root $names
      foreach name $names { lappend rows "  $name" $root [list $name] }
    } else {
      foreach name $names { lappend rows "$name$behind" $root [list $name] }
    }
  }
}

set width 20
foreach {label root names} $rows {
  set width [expr {max($width, [string length [string map {\\ {}} $label]])}]
}
set row_format "  %-${width}s %-6s %6s %8s %8s %8s %8s %8s %8s %8s %8s"
line "clock arrival by group"
line $row_format group clock pins ss_min ss_mean ss_max ss_skew ff_min ff_mean ff_max ff_skew
foreach {label root names} $rows {
  line $row_format $label $root [llength $names] {*}[spread $names]
}
line ""
line "  sinks without a clock arrival: %d%s" [llength $untimed] \
  [expr {[llength $untimed] ? " ([join [lrange $untimed 0 4] {, }])" : ""}]
line ""

# Worst slack of the paths that end at these pins or cells, or - where none does
proc worst_of {ends delay corner} {
  set worst ""
  foreach path [find_timing_paths -to $ends -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

proc value {number} {
  return [expr {$number eq "" ? "-" : [format %.1f $number]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set width 20
foreach gate [dict keys $gates] {
  set width [expr {max($width, [string length [string map {\\ {}} $gate]])}]
}
set gate_format "  %-${width}s %9s %11s %11s %8s %8s %12s %11s %13s"
line "clock gates"
line $gate_format gate registers centroid_um farthest_um clk_ss clk_ff enable_setup enable_hold register_hold
set worst_setup ""
set worst_hold ""
set largest ""
set largest_gate ""
set gates_without_registers 0
foreach gate [lsort [dict keys $gates]] {
  set inst [$block findInst $gate]
  set registers {}
  dict for {key iterms} $groups {
    if {[lindex $key 0] eq "register" && [lindex $key 2] eq $gate} { lappend registers {*}$iterms }
  }

  # Manhattan distance from the gate to its registers' centroid, and to the farthest
  lassign [centre $inst] gate_x gate_y
  set centroid -
  set farthest -
  if {[llength $registers]} {
    set sum_x 0.0
    set sum_y 0.0
    set far 0.0
    foreach iterm $registers {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set far [expr {max($far, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
    set count [llength $registers]
    set offset [expr {abs($sum_x / $count - $gate_x) + abs($sum_y / $count - $gate_y)}]
    set centroid [format %.1f [ord::dbu_to_microns [expr {round($offset)}]]]
    set farthest [format %.1f [ord::dbu_to_microns [expr {round($far)}]]]
    if {$largest eq "" || $centroid > $largest} {
      set largest $centroid
      set largest_gate $gate
    }
  } else {
    incr gates_without_registers
  }

  set enable [get_pins $gate/ENA]
  set setup  [worst_of $enable max slow]
  set hold   [worst_of $enable min fast]
  set register_hold -
  if {[llength $registers]} {
    set register_hold [worst_of [get_cells [lmap iterm $registers {[$iterm getInst] getName}]] min fast]
  }
  if {$setup ne "-" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
  if {$hold ne "-" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
  set clock_pin [iterm_name [dict get $gates $gate]]
  line $gate_format $gate [llength $registers] $centroid $farthest \
    [value [arrival $clock_pin slow]] [value [arrival $clock_pin fast]] $setup $hold $register_hold
}
line ""
line "  gates: %d, worst enable setup at SS: %s ps, worst enable hold at FF: %s ps" [dict size $gates] \
  [expr {$worst_setup eq "" ? "-" : $worst_setup}] [expr {$worst_hold eq "" ? "-" : $worst_hold}]
line "  largest gate to register centroid distance: %s%s, gates without registers: %d" \
  [expr {$largest eq "" ? "-" : "$largest um"}] [expr {$largest eq "" ? "" : " ($largest_gate)"}] \
  $gates_without_registers

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set text [join $lines "\n"]
puts $text
set channel [open $::env(REPORT_FILE).new w]
puts $channel $text
close $channel
file rename -force $::env(REPORT_FILE).new $::env(REPORT_FILE)
puts "clock report written to $::env(REPORT_FILE)"
