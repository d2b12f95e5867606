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

# The die is resolved flat, on the corners of the flat timing check, so that
# its reference pins are the ones that check chose. The slice is resolved
# alone, on all three corners of its views.
if {$level eq "aurochs_dbf"} {
  set corners {slow SS fast FF}
  foreach name {TOP_NETLIST TOP_SPEF PHY_VIEWS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
} else {
  set corners {slow SS typical TT fast FF}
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

set channel [open $::env(OUTPUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { fail "no reference pin for $name" }
  set pin [get_full_name [lindex $words $at+1]]

  # The pattern written must find this pin alone when the SDC is read back.
  set pattern ""
  foreach candidate [list $pin [string map {[ \\[ ] \\]} $pin]] {
    set found [get_pins -quiet $candidate]
    if {[llength $found] == 1 && [get_full_name $found] eq $pin} {
      set pattern $candidate
      break
    }
  }
  if {$pattern eq ""} { fail "no get_pins pattern finds $pin alone" }
  puts $channel [list $name $pattern]
  puts "reference of $name: $pattern"
}
close $channel
