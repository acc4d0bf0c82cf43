# ------------------------------------------------------------------
# cts_repair.tcl
# Timing repair after the tree and the scan order
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

read_stage 4_2_scan
set_layer_parasitics

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Propagated clocks and port budgets after the tree
# ------------------------------------------------------------------

# The constraints read again with the tree built set propagated clocks
# and place the port budgets on the mean register arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# ------------------------------------------------------------------
# Legalization and setup repair at SS
# ------------------------------------------------------------------

# Hold waits for the rounds at global route, which time FF alone. With
# both corners loaded here, hold repair at a 12 ps margin put 6,554
# buffers in r17.

detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [file join $report_dir 4_cts_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -digits 1 > [file join $report_dir 4_cts_hold.rpt]

utl::teeFileBegin [file join $report_dir 4_cts_summary.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area
utl::teeFileEnd

# ------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------

global_connect
stage_checks placed
write_stage 4_cts
