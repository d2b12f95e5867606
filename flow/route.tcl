# ============================================================================
# route.tcl : global route with repair, then detailed route
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL)_backend.tcl
set_thread_count $route_threads

set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  load_corners 4_1_cts
} else {
  load_corners 5_1_grt
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set reports_dir $results_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router's own overflow lines come before its extra rounds, and a route
# without -allow_congestion still returns where edges are over the adjusted
# capacity, so the overflow is summed from the gcell grid that it leaves.
proc route_overflow {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL" || $grid eq ""} {
    error "route overflow: no gcell grid after global route"
  }
  set columns [llength [$grid getGridX]]
  set rows    [llength [$grid getGridY]]
  set capacity 0.0
  set overflow 0.0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set available [$grid getCapacity $layer $x $y]
        set excess    [expr {[$grid getUsage $layer $x $y] - $available}]
        set capacity  [expr {$capacity + $available}]
        if {$excess > 0} {
          set overflow [expr {$overflow + $excess}]
        }
      }
    }
  }
  if {$capacity <= 0} {
    error "route overflow: the gcell grid holds no capacity"
  }
  return [format %.0f $overflow]
}

if {$step eq "global"} {
  # Obstructions over blocks that hold no top wire, and nets across a row
  # of blocks split at the channel (flow/top_channels.tcl)
  source $::env(FLOW_DIR)/top_channels.tcl
  add_block_route_keepout
  if {[split_crossing_nets grt]} {
    detailed_placement
    global_connect
  }

  dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $reports_dir/congestion_grt.rpt -verbose

  estimate_parasitics -global_routing
  read_constraints_again -global_routing
  report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
  stage_summary 5_1_grt_before_repair overflow_tracks [route_overflow]

  # Repair on global-route parasitics
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  read_constraints_again -global_routing

  # ASAP7 has no antenna rules, so this only confirms that there is nothing to repair.
  set antennas [check_antennas -report_file $reports_dir/antennas_grt.rpt]
  report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
  report_checks -path_delay min -corner fast -digits 1
  stage_summary 5_1_grt antenna_nets $antennas overflow_tracks [route_overflow]

  save_stage 5_1_grt
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/drc_route.rpt -or_seed $route_seed -verbose 1
puts "route: [reroute_markers $reports_dir/drc_route.rpt] nets routed again for their markers"
set antennas [check_antennas -report_file $reports_dir/antennas_route.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} \
  [exec cat $reports_dir/drc_route.rpt]]]

save_stage 5_2_route

# Extraction drops the router's patches, so it runs only after the save.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/5_2_route.spef
read_spef $results_dir/5_2_route.spef
read_constraints_again
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
stage_summary 5_2_route router_drc $violations antenna_nets $antennas
