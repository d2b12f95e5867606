# ============================================================================
# replay_top.tcl : die timing with the slice views, one corner
# ============================================================================

set handoff   $::env(HANDOFF)
set corner    $::env(CORNER)
set tag       [string toupper $corner]
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set fakerams  {fakeram_256x64 fakeram7_64x28 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}

proc fail {reason} {
  puts "replay_top: $reason"
  exit 1
}

proc handoff_file {name} {
  set path $::handoff/$name
  if {![file isfile $path]} { fail "the hand-off has no $name" }
  return $path
}

proc read_text {path} {
  if {![file isfile $path]} { fail "missing $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

if {$corner ni {ss tt ff}} { fail "no corner $corner" }

# ----------------------------------------------------------------------------
# Session from the hand-off files
# ----------------------------------------------------------------------------

# Only the kit's cell and SRAM libraries come from outside the folder.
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
read_liberty [handoff_file dbf_slice_$corner.lib]

read_verilog [handoff_file aurochs_dbf.v]
if {[catch {link_design aurochs_dbf} message]} { fail "link: $message" }
foreach slice [get_cells u_slice*] {
  if {[get_property $slice ref_name] ne "dbf_slice" || [get_property $slice is_hierarchical]} {
    fail "[get_full_name $slice] is not linked to the slice view"
  }
}

# With SIGNOFF_DIR the session takes sign-off's own parasitics and reference
# pins, so that its figures can be held to sign-off's. Everything else in the
# SDC stays as written.
set sdc_file [handoff_file aurochs_dbf.func.sdc]
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
  read_spef $::env(SIGNOFF_DIR)/parasitics/$tag.spef

  set effective [read_text $::env(SIGNOFF_DIR)/timing/func/$tag/effective.sdc]
  set sdc [read_text $sdc_file]
  foreach clock {clk hclk} {
    set found [regexp -all -inline -- \
      "-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" $effective]
    set pins [lsort -unique [lmap {line pin} $found { set pin }]]
    if {[llength $pins] != 1} { fail "sign-off at $tag has [llength $pins] reference pins for $clock" }
    set pin [lindex $pins 0]
    if {![regsub -line "^set (\\w+) \\\[list -clock $clock -reference_pin \\\[get_pins \\{\[^\}\]*\\}\\\]\\\]$" $sdc \
          "set \\1 \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" sdc]} {
      fail "no reference of $clock in $sdc_file"
    }
    regsub -line "^lassign \\\[dict get .*\\\] (${clock}_early) (${clock}_late)$" $sdc {lassign {0 0} \1 \2} sdc
    puts "sign-off reference of $clock: $pin"
  }
  set channel [file tempfile sdc_file replay_top.sdc]
  puts $channel $sdc
  close $channel
} else {
  read_spef [handoff_file aurochs_dbf_$corner.spef]
}

set aurochs_dbf_corner $corner
if {[catch {read_sdc $sdc_file} message]} { fail "SDC: $message" }
if {[info exists channel]} { file delete $sdc_file }

# ----------------------------------------------------------------------------
# Worst slack as sign-off groups it
# ----------------------------------------------------------------------------

# Worst path to the output ports, or to every other endpoint
proc worst_path {delay to_outputs} {
  if {$to_outputs} {
    set paths [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1]
  }
  set worst {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set at_output [expr {[get_property $end direction] eq "output" && ![string match */* [get_full_name $end]]}]
    if {$at_output != $to_outputs} { continue }
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $end]]
    }
  }
  if {![llength $worst]} { fail "no path for $delay [expr {$to_outputs ? {to the outputs} : {to the registers}}]" }
  return $worst
}

foreach {name delay to_outputs} [list setup/func/$tag max 0 output_setup/func/$tag max 1 \
                                    hold/func/$tag min 0 output_hold/func/$tag min 1] {
  lassign [worst_path $delay $to_outputs] slack from to
  puts [format "figure %s %.3f %s to %s" $name $slack $from $to]
}

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

proc rise_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
    fail "no $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# The arrival that each clock's port delays count from, early and late
foreach clock {clk hclk} {
  set words [set ${clock}_outside]
  set pin [lindex $words [lsearch -exact $words -reference_pin]+1]
  lassign [rise_arrival $pin $clock] early late
  if {[info exists ${clock}_early]} {
    set early [expr {$early + [set ${clock}_early]}]
    set late  [expr {$late + [set ${clock}_late]}]
  }
  puts [format "reference %s %s %.3f %.3f" $clock [get_full_name $pin] $early $late]
}
