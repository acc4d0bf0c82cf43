# ------------------------------------------------------------------
# finish.tcl
# Final database, netlist and parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

read_stage 5_3_vt_hold
set ::clock_tree_built 1
read_constraints
set_layer_parasitics

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

# Fill and taps have no function, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] [file join $flow_dir 6_final.v]
write_def [file join $flow_dir 6_final.def]
write_stage 6_final

# ------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $flow_dir 6_final.spef]
read_spef [file join $flow_dir 6_final.spef]

report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [file join $report_dir 6_final_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -digits 1 > [file join $report_dir 6_final_hold.rpt]

utl::teeFileBegin [file join $report_dir 6_final_summary.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

