# ============================================================================
# flat_timing.tcl : both levels flat with extracted wires
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set slices       {u_slice0 u_slice1 u_slice2 u_slice3}
set corners      {slow SS fast FF}
set phy_corner   {slow ss fast ff}
set lib_dates    {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set fakerams     {fakeram_256x64 fakeram7_64x28 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}

# FLAT_CHECK selects the whole functional check (flat_timing) or the scan
# enable's transitions in shift mode (flat_scan_enable).
set check flat_timing
if {[info exists ::env(FLAT_CHECK)]} { set check $::env(FLAT_CHECK) }

# Any missing input or tool error ends the run with a failing result line.
proc fail {reason} {
  puts "CHECK $::check FAIL - 0 ($reason)"
  exit 1
}
if {$check ni {flat_timing flat_scan_enable}} { fail "unknown FLAT_CHECK $check" }

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST SLICE_SPEF_SLOW SLICE_SPEF_FAST SDC_FILE FLAT_SDC_FILE PHY_VIEWS REPORT_PREFIX} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  if {$name ni {PHY_VIEWS REPORT_PREFIX} && ![file isfile $::env($name)]} { fail "missing $::env($name)" }
}

# Reports by corner, beside the log
set reports [dict create slow $::env(REPORT_PREFIX)_ss.rpt fast $::env(REPORT_PREFIX)_ff.rpt]
dict for {corner file} $reports {
  close [open $file w]
}

proc add_to_report {corner text} {
  set channel [open [dict get $::reports $corner] a]
  puts $channel $text
  close $channel
}

# report_paths TITLE CORNER OPTIONS...: one titled report_checks for each
# list of options, into the log and the corner's report
proc report_paths {title corner args} {
  puts "---- $title"
  add_to_report $corner "---- $title"
  foreach options $args {
    tee -file [dict get $::reports $corner] -append [list report_checks -corner $corner {*}$options]
  }
}

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach vt {RVT LVT} {
    dict for {group date} $lib_dates {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.$suffix
    }
  }
  foreach macro $fakerams {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  set phy_lib $::env(PHY_VIEWS)/element_phy_[dict get $phy_corner $corner].lib
  if {![file isfile $phy_lib]} { fail "missing $phy_lib" }
  read_liberty -corner $corner $phy_lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design aurochs_dbf} message]} { fail "link: $message" }

foreach corner [dict keys $corners] {
  set suffix [string toupper $corner]
  read_spef -corner $corner $::env(TOP_SPEF_$suffix)
  foreach slice $slices {
    read_spef -corner $corner -path $slice $::env(SLICE_SPEF_$suffix)
  }
}

# Drivers of nets that load nothing (spare SRAM bits, tie cells) carry no
# parasitics. Any other driver without them means a SPEF that does not
# belong to its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line match name]} { continue }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { continue }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} { incr bare }
}
puts "drivers with loads and no parasitics: $bare"
if {$bare} { fail "$bare loaded nets without parasitics" }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, which here
# takes in the slices' flops too.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} { fail "SDC: $message" }
set_propagated_clock [all_clocks]

# The slice SRAM derates, which the die's mode files do not know
if {[catch {read_sdc $::env(FLAT_SDC_FILE)} message]} { fail "SDC: $message" }

# Worst slack of the paths that report_checks would list for these options
proc worst_of {args} {
  set worst inf
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == inf} { fail "no path for $args" }
  return $worst
}

# ----------------------------------------------------------------------------
# Scan enable in shift mode
# ----------------------------------------------------------------------------

# Every SE pin of a scan flop or clock gate, in both levels, must end a
# timed path from scan_en at both corners.
if {$check eq "flat_scan_enable"} {
  set scan_enable [get_ports scan_en]
  set enable_pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match {SDFH*} [get_property $cell ref_name]] || [string match {ICG*} [get_property $cell ref_name]]} {
      lappend enable_pins [get_full_name $cell]/SE
    }
  }
  if {![llength $enable_pins]} { fail "no scan flop or clock gate" }

  foreach {title corner delay} {
    "scan_en, setup at SS" slow max
    "scan_en, hold at FF"  fast min} {
    report_paths $title $corner [list -path_delay $delay -from $scan_enable -group_path_count 3 -digits 1] \
      [list -path_delay $delay -from $scan_enable -group_path_count 10 -format end -digits 1]
  }

  set unreached {}
  foreach {corner delay} {slow max fast min} {
    set worst($corner) inf
    set ended [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -from $scan_enable \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ended [get_full_name [get_property $path endpoint]] 1
      set worst($corner) [expr {min($worst($corner), [get_property $path slack])}]
    }
    foreach pin $enable_pins {
      if {![dict exists $ended $pin]} { lappend unreached "$pin ($corner)" }
    }
    set endpoints($corner) [dict size $ended]
  }

  # A corner with no path at all shows its slack as a dash.
  set shown [dict create]
  foreach corner {slow fast} {
    dict set shown $corner [expr {$worst($corner) == inf ? "-" : [format %.1f $worst($corner)]}]
  }
  set least [expr {min($worst(slow), $worst(fast))}]
  set least_shown [expr {$least == inf ? "-" : [format %.1f $least]}]
  set reached [expr {[llength $enable_pins] - [llength [lsort -unique [lmap item $unreached {lindex $item 0}]]]}]
  set note [format "setup ss %s ps, hold ff %s ps, %d of %d SE pins reached" \
    [dict get $shown slow] [dict get $shown fast] $reached [llength $enable_pins]]
  set summary [list "scan enable summary" \
    [format "  %-24s %10d" enable_pins [llength $enable_pins]] \
    [format "  %-24s %10d" endpoints_ss $endpoints(slow)] \
    [format "  %-24s %10d" endpoints_ff $endpoints(fast)] \
    [format "  %-24s %10d" unreached [llength $unreached]] \
    [format "  %-24s %10s" setup_ss_ps [dict get $shown slow]] \
    [format "  %-24s %10s" hold_ff_ps [dict get $shown fast]]]
  puts [join $summary "\n"]
  foreach pin [lrange $unreached 0 9] { puts "unreached: $pin" }

  set verdict [expr {$least < 0 || [llength $unreached] ? "FAIL" : "PASS"}]
  set result "CHECK flat_scan_enable $verdict $least_shown 0 ($note)"
  foreach corner [dict keys $reports] {
    add_to_report $corner [join [concat $summary [list $result]] "\n"]
  }
  puts $result
  exit [expr {$verdict eq "FAIL"}]
}

# ----------------------------------------------------------------------------
# Paths across the slice edge and into the PHY
# ----------------------------------------------------------------------------

set slice_outputs [get_pins {u_slice*/out_data* u_slice*/out_first u_slice*/out_set u_slice*/out_live}]
set broadcast     [get_pins {u_slice*/bc_*}]
set phy_inputs    [get_pins {u_phy/tx_data* u_phy/tx_ctrl*}]

foreach {title corner delay} {
  "slice outputs to the top, setup at SS" slow max
  "slice outputs to the top, hold at FF"  fast min} {
  report_paths $title $corner [list -path_delay $delay -through $slice_outputs -group_path_count 3 -digits 1]
}
foreach {title corner delay} {
  "top to PHY, setup at SS" slow max
  "top to PHY, hold at FF"  fast min} {
  report_paths $title $corner [list -path_delay $delay -to $phy_inputs -group_path_count 3 -digits 1]
}
foreach {title corner delay} {
  "broadcast to the slices, setup at SS" slow max
  "broadcast to the slices, hold at FF"  fast min} {
  report_paths $title $corner [list -path_delay $delay -through $broadcast -group_path_count 3 -digits 1]
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

report_paths "worst setup at SS" slow {-path_delay max -group_path_count 5 -format end -digits 1} \
  {-path_delay max -digits 1}
report_paths "worst hold at FF" fast {-path_delay min -group_path_count 5 -format end -digits 1} \
  {-path_delay min -digits 1}

# Early and late arrival of the rising clk edge at a pin
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    fail "no clk arrival at $pin"
  }
  return [list $early $late]
}

# The PHY lead counts from its latest edge to the earliest edge at the
# registers that drive it.
set launch [get_pins -of_objects [get_cells {u_output_pack.tx_data* u_output_pack.tx_ctrl*}] -filter "name == CLK"]
foreach corner [dict keys $corners] {
  set earliest inf
  foreach pin $launch {
    set earliest [expr {min($earliest, [lindex [rise_arrival [get_full_name $pin] $corner] 0])}]
  }
  set lead($corner) [expr {$earliest - [lindex [rise_arrival u_phy/clk $corner] 1]}]
}

set phy_setup  [worst_of -path_delay max -corner slow -to $phy_inputs]
set phy_hold   [worst_of -path_delay min -corner fast -to $phy_inputs]
set edge_setup [worst_of -path_delay max -corner slow -through $slice_outputs]
set edge_hold  [worst_of -path_delay min -corner fast -through $slice_outputs]
set bc_setup   [worst_of -path_delay max -corner slow -through $broadcast]
set bc_hold    [worst_of -path_delay min -corner fast -through $broadcast]
set in_setup   [worst_of -path_delay max -corner slow -from [all_inputs -no_clocks]]
set in_hold    [worst_of -path_delay min -corner fast -from [all_inputs -no_clocks]]
set out_setup  [worst_of -path_delay max -corner slow -to [all_outputs]]
set out_hold   [worst_of -path_delay min -corner fast -to [all_outputs]]
set setup_wns  [worst_slack -max -corner slow]
set setup_tns  [total_negative_slack -max -corner slow]
set hold_wns   [worst_slack -min -corner fast]
set hold_tns   [total_negative_slack -min -corner fast]

set summary [list "flat timing summary"]
foreach {name value} [list \
  setup_wns_ss_ps $setup_wns setup_tns_ss_ps $setup_tns hold_wns_ff_ps $hold_wns hold_tns_ff_ps $hold_tns \
  slice_out_setup_ss_ps $edge_setup slice_out_hold_ff_ps $edge_hold \
  broadcast_setup_ss_ps $bc_setup broadcast_hold_ff_ps $bc_hold \
  phy_setup_ss_ps $phy_setup phy_hold_ff_ps $phy_hold \
  inputs_setup_ss_ps $in_setup inputs_hold_ff_ps $in_hold outputs_setup_ss_ps $out_setup outputs_hold_ff_ps $out_hold \
  phy_clock_lead_ss_ps $lead(slow) phy_clock_lead_ff_ps $lead(fast)] {
  lappend summary [format "  %-24s %10.1f" $name $value]
}
puts [join $summary "\n"]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set worst [expr {min($setup_wns, $hold_wns)}]
set note [format "setup ss %.1f ps, hold ff %.1f ps, PHY hold ff %.1f ps, PHY lead ff %.1f ps" \
  $setup_wns $hold_wns $phy_hold $lead(fast)]
set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
set result [format "CHECK flat_timing %s %.1f 0 (%s)" $verdict $worst $note]
foreach corner [dict keys $reports] {
  add_to_report $corner [join [concat $summary [list $result]] "\n"]
}
puts $result
if {$verdict eq "FAIL"} { exit 1 }
