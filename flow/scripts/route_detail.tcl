# ------------------------------------------------------------------
# route_detail.tcl
# Detailed route and antenna repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

read_stage 5_1_repair
set ::clock_tree_built 1
read_constraints
set_layer_parasitics

set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Fill and decap go in ahead of the router, which then keeps its wires
# clear of them
filler_placement $fill_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route \
  -output_drc           [file join $report_dir 5_2_route_drc.rpt] \
  -verbose              1

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# No antenna rule and no diode in the kit, so only the check
check_antennas -report_file [file join $report_dir 5_2_antennas.rpt]

if {![design_is_routed]} {
  utl::error FLW 801 "The design has unrouted nets."
}

# ------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------

global_connect
stage_checks placed
write_stage 5_2_route
