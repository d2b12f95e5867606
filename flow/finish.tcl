# ============================================================================
# finish.tcl : fill, final views and sign-off timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL)_backend.tcl
load_corners 5_3_eco

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

save_stage 6_final

# Fillers have no Liberty, so the physical cells are named by their masters.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction and corner timing
# ----------------------------------------------------------------------------

# ASAP7 ships one set of extraction rules, so both corners get the same
# parasitics and differ by their Liberty alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner [dict keys $corners] {
  write_spef $results_dir/6_final_$corner.spef
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results_dir/6_final_$corner.spef
}
read_constraints_again

foreach corner [dict keys $corners] {
  puts "---- setup at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -corner $corner -digits 1 -fields {fanout cap slew}
  puts "---- hold at $corner"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_design_area

set wire_length 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wire_length [expr {$wire_length + [[$net getWire] getLength]}]
  }
}
stage_summary 6_final \
  setup_wns_ff_ps [format %.1f [worst_slack -max -corner fast]] \
  wire_length_um  [format %.0f [ord::dbu_to_microns $wire_length]]
