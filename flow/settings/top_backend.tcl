# ============================================================================
# top_backend.tcl : top settings from clock tree to GDS, every die
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set corners          {slow SS fast FF}
set cell_lib_dates   {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set rcx_rules        $platform_dir/rcx_patterns.rules
set block_corners    {slow ss fast ff}

# The fakeram views exist at the typical corner only, so the same file serves
# both corners and the SDC derates it. The slice and PHY views come per corner.
proc load_corners {stage} {
  define_corners {*}[dict keys $::corners]
  dict for {corner tag} $::corners {
    foreach vt $::vt_flavours {
      dict for {group date} $::cell_lib_dates {
        set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
        read_liberty -corner $corner \
          $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.$suffix
      }
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner $::platform_dir/lib/NLDM/$macro.lib
    }
    set block_tag [dict get $::block_corners $corner]
    read_liberty -corner $corner $::slice_views/dbf_slice_$block_tag.lib
    read_liberty -corner $corner $::views_root/element_phy_$block_tag.lib
  }
  read_db $::results_dir/$stage.odb
  set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
  read_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Port budgets follow the mean register arrival under the parasitics in
# force, so the SDC is read again whenever these change. Reading it restores
# the platform's wire values, hence the estimate is made again.
proc read_constraints_again {{estimate {}}} {
  read_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  set_propagated_clock [all_clocks]
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer M5
set clock_layers     M4-M7
set clock_buffers    {BUFx12f_ASAP7_75t_L}
set clock_root_buf   BUFx12f_ASAP7_75t_L
set clock_max_skew   25
set clock_max_slew   50
set clock_ndr        root_only

# SRAM clock pins leave the clock before the tree is built and get a buffer
# of their own from the register tree afterwards, as in the slice.
set macro_clock_pins {clk}
set macro_clock_width   {M4 0.12 M5 0.12 M6 0.16 M7 0.16}
set macro_clock_spacing {M4 0.072 M5 0.072 M6 0.072 M7 0.072}

# The PHY clock pin is fed from the clk port by a chain of its own, so that
# it leads the registers that drive tx_data. The PHY adds 60 ps inside at
# every corner while the tree shrinks at FF, and its capture flop needs 90 ps
# of hold. Each die gives the chain's buffer sites (phy_clock_path).
set phy_clock_pin    clk
set phy_clock_buffer BUFx12f_ASAP7_75t_L
set phy_advance_min  60
set phy_launch       {u_output_pack.tx_data* u_output_pack.tx_ctrl*}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set repair_dont_use  [concat [lsearch -all -inline -not $dont_use SDF*] SDFL*]
set port_buffer      BUFx2_ASAP7_75t_L
set setup_margin     10
set hold_margin      10
set hold_buffer_pct  30

set eco_setup_margin 5
set eco_hold_margin  6
set eco_rounds       3

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

set layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_threads    8
set route_seed       0

# Markers against supply shapes are left alone, because the fakeram LEFs put
# their M4 supply bars right beside their pins. The signal nets of every
# other marker are routed once more.
proc reroute_markers {report} {
  set names [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $report]] {
    if {[regexp {net:(VDD|VSS)(\s|$)} $sources]} { continue }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  if {![dict size $names]} { return 0 }
  global_route -start_incremental
  foreach name [dict keys $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -or_seed $::route_seed -verbose 1
  return [dict size $names]
}

# ----------------------------------------------------------------------------
# Fill and streaming
# ----------------------------------------------------------------------------

set fill_masters {}
foreach vt $vt_flavours {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${kind}_ASAP7_75t_$tag
  }
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------

set stage_start [clock seconds]

# The core is the die's outline, so utilization counts the area that the
# die's settings give.
proc stage_summary {stage args} {
  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area $::core_area

  puts "stage summary $stage"
  puts [format "  %-20s %10.1f" setup_wns_ss_ps [worst_slack -max -corner slow]]
  puts [format "  %-20s %10.1f" setup_tns_ss_ps [total_negative_slack -max -corner slow]]
  puts [format "  %-20s %10.1f" hold_wns_ss_ps  [worst_slack -min -corner slow]]
  puts [format "  %-20s %10.1f" hold_wns_ff_ps  [worst_slack -min -corner fast]]
  puts [format "  %-20s %10.1f" hold_tns_ff_ps  [total_negative_slack -min -corner fast]]
  puts [format "  %-20s %10d"   cells           $cells]
  puts [format "  %-20s %10.1f" cell_area_um2   $cell_area]
  puts [format "  %-20s %10.1f" utilization_pct [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  foreach {name value} $args {
    puts [format "  %-20s %10s" $name $value]
  }
  puts [format "  %-20s %10d" runtime_s [expr {[clock seconds] - $::stage_start}]]
}
