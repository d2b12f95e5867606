# ============================================================================
# replay_flat.tcl : flat timing from the hand-off folder alone
# ============================================================================

set handoff   $::env(HANDOFF)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set tolerance 1.0
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}
set corners   {slow {SS ss} fast {FF ff}}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set fakerams  {fakeram_256x64 fakeram7_64x28 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}

proc fail {reason} {
  puts "CHECK handoff_flat FAIL - 0 ($reason)"
  exit 1
}

proc handoff_file {name} {
  set path $::handoff/$name
  if {![file isfile $path]} { fail "the hand-off has no $name" }
  return $path
}

# ----------------------------------------------------------------------------
# Session from the hand-off files
# ----------------------------------------------------------------------------

# Only the kit's cell and SRAM libraries come from outside the folder.
define_corners {*}[dict keys $corners]
dict for {corner tags} $corners {
  lassign $tags kit view
  foreach vt {RVT LVT} {
    dict for {group date} $lib_dates {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.$suffix
    }
  }
  foreach macro $fakerams {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  read_liberty -corner $corner [handoff_file element_phy_$view.lib]
}

read_verilog [handoff_file dbf_slice.v]
read_verilog [handoff_file aurochs_dbf.v]
if {[catch {link_design aurochs_dbf} message]} { fail "link: $message" }

dict for {corner tags} $corners {
  set view [lindex $tags 1]
  read_spef -corner $corner [handoff_file aurochs_dbf_$view.spef]
  foreach slice $slices {
    read_spef -corner $corner -path $slice [handoff_file dbf_slice_$view.spef]
  }
}

if {[catch {read_sdc [handoff_file aurochs_dbf.func.sdc]} message]} { fail "SDC: $message" }

# ----------------------------------------------------------------------------
# Figures of the flat timing summary
# ----------------------------------------------------------------------------

proc worst_of {args} {
  set worst inf
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == inf} { fail "no path for $args" }
  return $worst
}

proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    fail "no clk arrival at $pin"
  }
  return [list $early $late]
}

set slice_outputs [get_pins {u_slice*/out_data* u_slice*/out_first u_slice*/out_set u_slice*/out_live}]
set broadcast     [get_pins {u_slice*/bc_*}]
set phy_inputs    [get_pins {u_phy/tx_data* u_phy/tx_ctrl*}]
set launch        [get_pins -of_objects [get_cells {u_output_pack.tx_data* u_output_pack.tx_ctrl*}] -filter "name == CLK"]

foreach corner [dict keys $corners] {
  set earliest inf
  foreach pin $launch {
    set earliest [expr {min($earliest, [lindex [rise_arrival [get_full_name $pin] $corner] 0])}]
  }
  set lead($corner) [expr {$earliest - [lindex [rise_arrival u_phy/clk $corner] 1]}]
}

set replay [dict create \
  setup_wns_ss_ps       [worst_slack -max -corner slow] \
  setup_tns_ss_ps       [total_negative_slack -max -corner slow] \
  hold_wns_ff_ps        [worst_slack -min -corner fast] \
  hold_tns_ff_ps        [total_negative_slack -min -corner fast] \
  slice_out_setup_ss_ps [worst_of -path_delay max -corner slow -through $slice_outputs] \
  slice_out_hold_ff_ps  [worst_of -path_delay min -corner fast -through $slice_outputs] \
  broadcast_setup_ss_ps [worst_of -path_delay max -corner slow -through $broadcast] \
  broadcast_hold_ff_ps  [worst_of -path_delay min -corner fast -through $broadcast] \
  phy_setup_ss_ps       [worst_of -path_delay max -corner slow -to $phy_inputs] \
  phy_hold_ff_ps        [worst_of -path_delay min -corner fast -to $phy_inputs] \
  inputs_setup_ss_ps    [worst_of -path_delay max -corner slow -from [all_inputs -no_clocks]] \
  inputs_hold_ff_ps     [worst_of -path_delay min -corner fast -from [all_inputs -no_clocks]] \
  outputs_setup_ss_ps   [worst_of -path_delay max -corner slow -to [all_outputs]] \
  outputs_hold_ff_ps    [worst_of -path_delay min -corner fast -to [all_outputs]] \
  phy_clock_lead_ss_ps  $lead(slow) \
  phy_clock_lead_ff_ps  $lead(fast)]

report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1

# ----------------------------------------------------------------------------
# Comparison with the flat reports
# ----------------------------------------------------------------------------

set channel [open [handoff_file flat_timing_ss.rpt]]
set text [read $channel]
close $channel
set flat [dict create]
set inside 0
foreach line [split $text "\n"] {
  if {$line eq "flat timing summary"} { set inside 1; continue }
  if {$inside && [regexp {^  (\S+)\s+(-?[0-9.]+)$} $line match name value]} {
    dict set flat $name $value
  } elseif {$inside} {
    set inside 0
  }
}
if {[dict size $flat] != [dict size $replay]} {
  fail "the flat summary has [dict size $flat] figures, the replay [dict size $replay]"
}

set worst_gap 0
set missed {}
puts "figure                   flat report     hand-off     gap"
dict for {name value} $replay {
  if {![dict exists $flat $name]} { fail "the flat summary has no $name" }
  set gap [expr {$value - [dict get $flat $name]}]
  set worst_gap [expr {max($worst_gap, abs($gap))}]
  if {abs($gap) > $tolerance} { lappend missed $name }
  puts [format "%-24s %10.1f %12.2f %7.2f" $name [dict get $flat $name] $value $gap]
}

set note [format "largest gap %.2f ps against %.1f ps, setup ss %.1f ps, hold ff %.1f ps, PHY hold ff %.1f ps" \
  $worst_gap $tolerance [dict get $replay setup_wns_ss_ps] [dict get $replay hold_wns_ff_ps] [dict get $replay phy_hold_ff_ps]]
if {[llength $missed]} {
  puts "CHECK handoff_flat FAIL [format %.2f $worst_gap] $tolerance ($note; over the limit: [join $missed {, }])"
  exit 1
}
puts "CHECK handoff_flat PASS [format %.2f $worst_gap] $tolerance ($note)"
