# ============================================================================
# resolve_sdc.tcl : clock reference pins of a signed-off layout
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set level        $::env(LEVEL)
set lib_dates    {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set fakerams     {fakeram_256x64 fakeram7_64x28 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}
set slices       {u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {reason} {
  puts "resolve_sdc: $reason"
  exit 1
}

foreach name {SDC_FILE SLICE_NETLIST SLICE_SPEF OUTPUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {SDC_FILE SLICE_NETLIST SLICE_SPEF} {
  if {![file isfile $::env($name)]} { fail "missing $::env($name)" }
}

# The die is resolved flat, as the flat timing check times it, and the slice
# alone. Both take all three corners of the views, because the die's latency
# figures are needed at TT too. The procedures then weigh TT in their choice,
# which the flat timing check, at SS and FF, does not.
set corners {slow SS typical TT fast FF}
if {$level eq "aurochs_dbf"} {
  foreach name {TOP_NETLIST TOP_SPEF PHY_VIEWS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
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
  if {$level eq "aurochs_dbf"} {
    set phy_lib $::env(PHY_VIEWS)/element_phy_[string tolower $tag].lib
    if {![file isfile $phy_lib]} { fail "missing $phy_lib" }
    read_liberty -corner $corner $phy_lib
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(SLICE_NETLIST)
if {$level eq "aurochs_dbf"} {
  read_verilog $::env(TOP_NETLIST)
}
if {[catch {link_design $level} message]} { fail "link: $message" }

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
foreach corner [dict keys $corners] {
  if {$level eq "aurochs_dbf"} {
    read_spef -corner $corner $::env(TOP_SPEF)
    foreach slice $slices {
      read_spef -corner $corner -path $slice $::env(SLICE_SPEF)
    }
  } else {
    read_spef -corner $corner $::env(SLICE_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} { fail "SDC: $message" }
set_propagated_clock [all_clocks]
if {[info commands at_mean_arrival] eq ""} { fail "$::env(SDC_FILE) defines no at_mean_arrival" }

# Early and late arrival of the rising clock edge at a pin
proc rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
    fail "no $clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

# The pattern written must find this pin alone when the SDC is read back.
proc unique_pattern {pin} {
  foreach candidate [list $pin [string map {[ \\[ ] \\]} $pin]] {
    set found [get_pins -quiet $candidate]
    if {[llength $found] == 1 && [get_full_name $found] eq $pin} {
      return $candidate
    }
  }
  fail "no get_pins pattern finds $pin alone"
}

# A partition's clock port is a net of the same name inside it, so the walk
# crosses the boundary by that name.
proc top_level_lead {pin partition} {
  while {[string match "$partition/*" [get_full_name $pin]]} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set port [get_pins -quiet [string map {[ \\[ ] \\]} [get_full_name $net]]]
      if {[llength $port] != 1} { fail "no driver of [get_full_name $net]" }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    }
    if {[llength $driver] != 1} { fail "[llength $driver] drivers on the clock path at [get_full_name $pin]" }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} { fail "[get_full_name $driver] on the clock path is no buffer" }
    set pin $inputs
  }
  return $pin
}

set channel [open $::env(OUTPUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { fail "no reference pin for $name" }
  set register [lindex $words $at+1]
  set register_name [get_full_name $register]
  set partition [lindex [split $register_name /] 0]

  # A register inside a partition has no pin in a session that reads the
  # partition's Liberty view. The reference then moves to the input of the
  # top-level cell that drives the partition's clock, and the rest of the
  # clock path is written as a figure for each corner.
  if {[llength [split $register_name /]] > 2 && [get_property [get_cells $partition] is_hierarchical]} {
    set lead [top_level_lead $register $partition]
    puts $channel [list $name [unique_pattern [get_full_name $lead]]]
    puts $channel [list $name register $register_name]
    dict for {corner tag} $corners {
      lassign [rise_arrival $register $name $corner] register_early register_late
      lassign [rise_arrival $lead $name $corner] lead_early lead_late
      puts $channel [list $name [string tolower $tag] \
        [format %.3f [expr {$register_early - $lead_early}]] [format %.3f [expr {$register_late - $lead_late}]]]
    }
    puts "reference of $name: [get_full_name $lead], for $register_name"
  } else {
    puts $channel [list $name [unique_pattern $register_name]]
    puts "reference of $name: $register_name"
  }
}
close $channel
