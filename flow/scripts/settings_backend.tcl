# ------------------------------------------------------------------
# settings_backend.tcl
# Clock tree, route and fill settings
# ------------------------------------------------------------------

# Clock tree, LVT buffers and gates
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_buffers       {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_gate_cell     ICGx2_ASAP7_75t_L

# Registers farther than this from their leaf buffer move to a nearer
# leaf, um
set far_register_limit  30

# Register clock gate, moved ahead of its delay buffers after the tree
set register_clock_gate u_clock_reset.u_reg_gate.u_cell

# Leaf buffer of each macro clock pin, and the levels above the nearest
# register leaf that feed it, by macro pin
set macro_clock_buffer  BUFx12_ASAP7_75t_L
set macro_clock_levels  {clk 2 wclk 2 rclk 1}

# Global route
set layer_adjustment    0.25

# Clock trunks, the nets above the leaves, on the two upper signal
# layers after the tree, where the resistance is about 60% of M4 and M5.
# Leaf nets take the signal layers.
set clock_layers        M6-M7

# Detailed route threads
set route_threads       8

# Fill, largest first, in every threshold flavour that rows hold
set fill_cells          {}
foreach flavour $vt_names {
  set tag [string map {VT ""} $flavour]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# Registers that launch into the 221 ps output budgets, clocked from
# this many levels above their leaves
set early_registers     {u_clock_reset.core_rst_axi* u_clock_reset.phase_out*}
set early_register_levels 3

# Lead of the early registers on the mean register arrival, ps at each
# corner, as planned and as the clock tree report accepts it
set early_register_offset {SS 70 TT 53 FF 44}
set early_offset_tolerance 15

# Repair margins of the single-corner rounds at global route, ps. The
# routed wires took up to 5.4 ps from a path's hold at global route in
# r19, and the routed database must keep 3 ps.
set corner_hold_margin  10
set corner_setup_margin 30

# Slew and capacitance margin of the electrical repair in the setup
# round at global route, in % of the limits
set corner_slew_margin  20

# Repair margins of an ECO round on the routed database, ps, and its
# hold buffer budget in %
set eco_setup_margin    20
set eco_hold_margin     5
set eco_buffer_share    2

# Threshold swaps on the routed database: the setup margin at SS and
# the hold margin at FF, ps, and the most passes of the setup round
set vt_swap_margin      35
set vt_hold_margin      2
set vt_swap_passes      6
