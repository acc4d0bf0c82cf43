# ------------------------------------------------------------------
# settings.tcl
# Floorplan, pin and routing settings of the block
# ------------------------------------------------------------------

# Cell libraries, as in synthesis. The first gives ties and taps.
set vt_names           {LVT RVT}

# Outline, fixed at RTL freeze, um
set core_width         244.620
set core_height        153.360
set core_margin        2.16

# Macro keep-outs and channels, um
set macro_halo         2.0
set history_channel    10.0
set scenario_channel   20.0
set channel_density    50

# Pins
set pin_layer_north    M5
set pin_layer_south    M5
set pin_layer_side     M4
set clock_port         clk

# Routing layers
set signal_layers      M2-M7
set clock_layers       M4-M7
set top_signal_layer   M7

# Taps, um
set tap_distance       25

# Cells that repair must not use, as in synthesis
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
                        DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*}

# Placement, setup margin in ps
set place_density      0.60
set setup_margin       10
set engine_pattern     {^g_engine\[(\d+)\]\.}
set s3_pattern         {\.u_engine\.(pred_q|eval_q)(\[|\$)}
set config_pattern     {\.u_config\.}
set predicate_pattern  {^g_predicate\[}
set s3_margin          10.0

# Scan
set scan_chains        8

# Inputs without a delay, bounded by set_max_delay in the constraints
set async_inputs       {rst_n reg_rst_n}

# Test pins, held by case analysis in sign-off and free in the flow
set test_pins          {scan_en test_mode}
