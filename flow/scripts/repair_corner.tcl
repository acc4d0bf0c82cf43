# ------------------------------------------------------------------
# repair_corner.tcl
# Timing repair at global route, one corner loaded
# ------------------------------------------------------------------

# The flow's repair sees SS and FF in one session, where OpenSTA gives
# the register clock the latency of one corner at the other. The last
# violations are therefore repaired here with a single corner loaded,
# as sign-off times them: hold at FF, setup at SS, and hold at FF again
# for the paths that the setup round made faster. TAE_REPAIR names the
# round (hold or setup), TAE_REPAIR_FROM and TAE_REPAIR_TO the databases.
set round    $::env(TAE_REPAIR)
set source   $::env(TAE_REPAIR_FROM)
set target   $::env(TAE_REPAIR_TO)
set root     [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir [file normalize [file dirname $target]]
set reports  [file join $flow_dir reports]
file mkdir $reports

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join $root scripts views.tcl]

set corner [dict get {hold FF setup SS} $round]
set side   [dict get {hold min setup max} $round]
set stage  [file rootname [file tail $target]]

read_db $source
set block [ord::get_db_block]
read_cell_views $corner [file join $flow_dir liberty]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set ::clock_tree_built 1
read_sdc [file join $root constraints tae_func.sdc]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# Hold repair may use the kit's delay cells, which give two to three
# times the delay of a BUFx2 for the area at FF. The first round takes
# every hold repair of the flow, so its budget is wider.
set hold_delay_cells  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set corner_hold_share 8
set_dont_use $dont_use_cells
if {$round eq "hold"} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

utl::teeFileBegin [file join $reports ${stage}_before.rpt]
report_worst_slack -$side -digits 1
report_tns -digits 1
report_checks -path_delay $side -group_path_count 10 -format end -digits 1
utl::teeFileEnd

global_route -start_incremental
if {$round eq "hold"} {
  repair_timing -hold -hold_margin $corner_hold_margin -max_buffer_percent $corner_hold_share
} else {
  # The long shift hops of the chains by leaf ran 2% to 9% over the
  # 320 ps slew limit at SS on the routed wires of r19 and r20, where
  # the global route estimate had them under it
  repair_design -slew_margin $corner_slew_margin -cap_margin $corner_slew_margin
  repair_timing -setup -setup_margin $corner_setup_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
utl::teeFileBegin [file join $reports ${stage}_after.rpt]
report_worst_slack -$side -digits 1
report_tns -digits 1
report_checks -path_delay $side -group_path_count 10 -format end -digits 1
utl::teeFileEnd

write_db $target
