# ------------------------------------------------------------------
# finish.tcl
# Final database, netlist and parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

# TAE_FINISH_FROM and TAE_FINISH_TO, when set, name another database
# and the stem of its outputs, and TAE_FINISH_KIT a folder with the
# layer RC and extraction rules of the kit update
set source [file join $flow_dir 5_4_hold.odb]
set stem   [file join $flow_dir 6_final]
set kit    $platform
foreach {name variable} {TAE_FINISH_FROM source TAE_FINISH_TO stem TAE_FINISH_KIT kit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set stage [file tail $stem]
set report_dir [file join [file dirname $stem] reports]
file mkdir $report_dir

read_db $source
set ::clock_tree_built 1
read_constraints
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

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
write_verilog -remove_cells [lsort -unique $physical] $stem.v
write_def $stem.def
write_db $stem.odb

# ------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef

report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [file join $report_dir ${stage}_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -digits 1 > [file join $report_dir ${stage}_hold.rpt]

utl::teeFileBegin [file join $report_dir ${stage}_summary.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

