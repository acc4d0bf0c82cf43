# ------------------------------------------------------------------
# tae_func.sdc
# Functional mode constraints of the tae level
# ------------------------------------------------------------------

# Times in ps, capacitances in fF

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Core clock
set core_period 1111
create_clock -name clk -period $core_period [get_ports clk]

# The register clock is the core clock passed by the gate on every second
# rising edge (enable div_q), so it rises on master edges 1 and 5 and falls
# on edge 2. It is defined on the gate cell because the flat netlist keeps
# no wrapper pins.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_reg_gate.u_cell/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Test pins are held low in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so their delays take 10%.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------

# Every input, the clock too, is driven by a BUFx4 beside the block, the
# size of the probe mux and neighbour output stages. Every port sees
# about 55 um of wire outside the block (0.17 fF/um) and one input pin,
# so 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

# Probe word, valid and timestamp
set probe_inputs [get_ports {probe_data[*] probe_valid probe_time[*]}]
set_input_delay {*}$core_reference -max 500 $probe_inputs
set_input_delay {*}$core_reference -min 0   $probe_inputs

# Cross-trigger, far neighbour
set_input_delay  {*}$core_reference -max 580 [get_ports {xtrig_in[*]}]
set_input_delay  {*}$core_reference -min 0   [get_ports {xtrig_in[*]}]
set_output_delay {*}$core_reference -max 580 [get_ports {xtrig_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {xtrig_out[*]}]

# Register clock phase
set_output_delay {*}$core_reference -max 890 [get_ports s_axi_phase]
set_output_delay {*}$core_reference -min 0   [get_ports s_axi_phase]

# Scan and test ports, idle in this mode but on live paths once the
# chains are stitched, and timed in the flow, which leaves the test pins
# free. They take 40% of the core period each way.
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$core_reference -max 444 $scan_inputs
set_input_delay  {*}$core_reference -min 0   $scan_inputs
set_output_delay {*}$core_reference -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Ports on clk_reg
# ------------------------------------------------------------------

set register_reference [at_mean_arrival clk_reg]

# AXI4-Lite slave
set axi_ports   {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
set axi_inputs  [get_ports -filter "direction == input" $axi_ports]
set axi_outputs [get_ports -filter "direction == output" $axi_ports]
set_input_delay  {*}$register_reference -max 890 $axi_inputs
set_input_delay  {*}$register_reference -min 0   $axi_inputs
set_output_delay {*}$register_reference -max 890 $axi_outputs
set_output_delay {*}$register_reference -min 0   $axi_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# Both resets are asynchronous at the pin and enter only the reset
# synchronizers. Assertion must reach them within one core period.
# Removal is not checked, because the two-stage synchronizer makes a
# release near a clock edge safe. The pins carry no input delay, so
# check_setup -no_input_delay lists them.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
