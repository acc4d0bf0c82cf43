# ------------------------------------------------------------------
# route_global.tcl
# Global route, repair on routed parasitics, antennas
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

read_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_layer_parasitics

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
pin_access
global_route \
  -congestion_iterations  30 \
  -congestion_report_file [file join $report_dir 5_1_congestion.rpt] \
  -verbose

# ------------------------------------------------------------------
# Repair on global route parasitics
# ------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold is repaired by the single-corner rounds that follow
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file [file join $report_dir 5_1_congestion_repaired.rpt]

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit's LEF states no antenna rule and has no diode cell, so the
# check is run for the record and nothing can be repaired
check_placement -verbose
check_antennas -report_file [file join $report_dir 5_1_antennas.rpt]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing

report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [file join $report_dir 5_1_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -digits 1 > [file join $report_dir 5_1_hold.rpt]

utl::teeFileBegin [file join $report_dir 5_1_summary.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# ------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------

global_connect
stage_checks placed
write_stage 5_1_grt
