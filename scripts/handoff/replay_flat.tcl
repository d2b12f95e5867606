# ============================================================================
# replay_flat.tcl : flat timing from the hand-off folder, one corner
# ============================================================================

set handoff   $::env(HANDOFF)
set corner    $::env(CORNER)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set fakerams  {fakeram_256x64 fakeram7_64x28 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}

proc fail {reason} {
  puts "replay_flat: $reason"
  exit 1
}

proc handoff_file {name} {
  set path $::handoff/$name
  if {![file isfile $path]} { fail "the hand-off has no $name" }
  return $path
}

if {$corner ni {ss ff}} { fail "no corner $corner" }

# ----------------------------------------------------------------------------
# Session from the hand-off files
# ----------------------------------------------------------------------------

# Only the kit's cell and SRAM libraries come from outside the folder.
set tag [string toupper $corner]
foreach vt {RVT LVT} {
  dict for {group date} $lib_dates {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.$suffix
  }
}
foreach macro $fakerams {
  read_liberty $lib_dir/$macro.lib
}
read_liberty [handoff_file element_phy_$corner.lib]

read_verilog [handoff_file dbf_slice.v]
read_verilog [handoff_file aurochs_dbf.v]
if {[catch {link_design aurochs_dbf} message]} { fail "link: $message" }

read_spef [handoff_file aurochs_dbf_$corner.spef]
foreach slice $slices {
  read_spef -path $slice [handoff_file dbf_slice_$corner.spef]
}

set aurochs_dbf_corner $corner
if {[catch {read_sdc [handoff_file aurochs_dbf.func.sdc]} message]} { fail "SDC: $message" }

# ----------------------------------------------------------------------------
# Figures of the flat timing summary at this corner
# ----------------------------------------------------------------------------

proc worst_of {args} {
  set worst inf
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == inf} { fail "no path for $args" }
  return $worst
}

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    fail "no clk arrival at $pin"
  }
  return [list $early $late]
}

set slice_outputs [get_pins {u_slice*/out_data* u_slice*/out_first u_slice*/out_set u_slice*/out_live}]
set broadcast     [get_pins {u_slice*/bc_*}]
set phy_inputs    [get_pins {u_phy/tx_data* u_phy/tx_ctrl*}]
set launch        [get_pins -of_objects [get_cells {u_output_pack.tx_data* u_output_pack.tx_ctrl*}] -filter "name == CLK"]

set earliest inf
foreach pin $launch {
  set earliest [expr {min($earliest, [lindex [rise_arrival [get_full_name $pin]] 0])}]
}
set lead [expr {$earliest - [lindex [rise_arrival u_phy/clk] 1]}]

# Setup at SS and hold at FF, as in the flat timing check
if {$corner eq "ss"} {
  set delay max
  set figures [dict create \
    setup_wns_ss_ps       [worst_slack -max] \
    setup_tns_ss_ps       [total_negative_slack -max] \
    slice_out_setup_ss_ps [worst_of -path_delay max -through $slice_outputs] \
    broadcast_setup_ss_ps [worst_of -path_delay max -through $broadcast] \
    phy_setup_ss_ps       [worst_of -path_delay max -to $phy_inputs] \
    inputs_setup_ss_ps    [worst_of -path_delay max -from [all_inputs -no_clocks]] \
    outputs_setup_ss_ps   [worst_of -path_delay max -to [all_outputs]] \
    phy_clock_lead_ss_ps  $lead]
} else {
  set delay min
  set figures [dict create \
    hold_wns_ff_ps        [worst_slack -min] \
    hold_tns_ff_ps        [total_negative_slack -min] \
    slice_out_hold_ff_ps  [worst_of -path_delay min -through $slice_outputs] \
    broadcast_hold_ff_ps  [worst_of -path_delay min -through $broadcast] \
    phy_hold_ff_ps        [worst_of -path_delay min -to $phy_inputs] \
    inputs_hold_ff_ps     [worst_of -path_delay min -from [all_inputs -no_clocks]] \
    outputs_hold_ff_ps    [worst_of -path_delay min -to [all_outputs]] \
    phy_clock_lead_ff_ps  $lead]
}

report_checks -path_delay $delay -digits 1
dict for {name value} $figures {
  puts [format "figure %s %.3f" $name $value]
}
