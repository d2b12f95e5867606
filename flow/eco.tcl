# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL)_backend.tcl
set_thread_count $route_threads
load_corners 5_2_route

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set reports_dir $results_dir/reports
file mkdir $reports_dir

set violations [llength [regexp -all -inline -line {^\s*violation type} \
  [exec cat $reports_dir/drc_route.rpt]]]

# Extraction drops the router's patches from the session, so the database is
# saved before each extraction.
save_stage 5_3_eco

# Each round judges fresh extraction, then repairs and routes the changes.
# The last round only judges.
for {set round 1} {$round <= $eco_rounds} {incr round} {

  # --------------------------------------------------------------------------
  # Extracted timing
  # --------------------------------------------------------------------------

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results_dir/5_3_eco_round$round.spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $results_dir/5_3_eco_round$round.spef
  }
  read_constraints_again
  stage_summary 5_3_eco_round$round

  set short 0
  foreach corner [dict keys $corners] {
    if {[worst_slack -max -corner $corner] < $eco_setup_margin ||
        [worst_slack -min -corner $corner] < $eco_hold_margin} {
      set short 1
    }
  }
  if {!$short} {
    puts "eco: round $round meets setup and hold with margin at every corner"
    break
  }
  if {$round == $eco_rounds} {
    puts "eco: still short after [expr {$round - 1}] repairs, left to sign-off"
    break
  }

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct

  # Only new and resized cells may move in legalization.
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a new, resized or moved cell are routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round routes [dict size $touched] nets again"
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt

  detailed_route -output_drc $reports_dir/drc_eco.rpt -or_seed $route_seed -verbose 1
  puts "eco: [reroute_markers $reports_dir/drc_eco.rpt] nets routed again for their markers"
  set violations [llength [regexp -all -inline -line {^\s*violation type} \
    [exec cat $reports_dir/drc_eco.rpt]]]
  save_stage 5_3_eco
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports_dir/antennas_eco.rpt]
stage_summary 5_3_eco router_drc $violations antenna_nets $antennas
