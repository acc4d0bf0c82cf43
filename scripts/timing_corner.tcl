# ------------------------------------------------------------------
# timing_corner.tcl
# Timing of one mode at one corner, tree built
# ------------------------------------------------------------------

# With both corners in one session OpenSTA gives the register clock the
# latency of one corner at the other, so the flow's own slack figures
# are pessimistic on paths between the two clocks. This script times a
# single corner, as sign-off does. TAE_DB, TAE_MODE (func or shift) and
# TAE_CORNER (SS, TT or FF) are needed, and TAE_SPEF is optional.
set database $::env(TAE_DB)
set mode     $::env(TAE_MODE)
set corner   $::env(TAE_CORNER)

read_db $database

source [file join [file dirname [info script]] views.tcl]
# Sessions that run side by side each need their own view copies
set views [file join [file dirname $database] liberty]
if {[info exists ::env(TAE_LIBERTY)]} {
  set views $::env(TAE_LIBERTY)
}
read_cell_views $corner $views
set spef [expr {[info exists ::env(TAE_SPEF)] ? $::env(TAE_SPEF) : ""}]
set parasitics [read_parasitics $spef]

set ::clock_tree_built 1
read_sdc constraints/tae_$mode.sdc

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

puts "Timing of $mode at $corner, $parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set hold_failing 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0] {
  incr hold_failing
}
set setup_failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  incr setup_failing
}
puts "failing endpoints: setup $setup_failing, hold $hold_failing"

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
