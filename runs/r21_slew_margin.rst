=========================================
r21: slew margin at global route, sign-off
=========================================

The flow of r20 with an electrical repair at a 20% slew and capacitance
margin at the start of the setup round at global route, restarted from
the first hold round of r20. Synthesis, placement and the tree are
those of r17 and r18, whose stage scripts are unchanged; stages whose
inputs changed only in comments or in settings that they do not read
were not run again. The repair found 58 slew violations and put 117
buffers in 57 nets.

The project's checks on the frozen database all passed: scan shift
(8 chains of 914 and 915, 305 clock branch changes and 504 leaf
changes in 7,308 hops), four-state reset, clock tree at SS, TT and FF
(``clk`` 319.0 ps and 68.2 ps at SS, ``clk_reg`` 305.7 ps and 39.2 ps),
congestion, final targets, floorplan and scan targets, and the size
report (56,321 standard cells, 24 shift hold buffers). With 10% more
wire capacitance setup kept +23.1 ps and hold +4.1 ps.

Sign-off failed one check::

    SIGNOFF FAIL tae (not signed off): 28 passed; failed: electrical
    g_engine[1].u_engine.u_config.cfg[509]$_DFF_P_/SI  320.00  335.65  -15.65 (VIOLATED)

The pin is again the shift input at the end of a long hop between
leaves. Power was 89.58 mW and cell area 7,553 um2. The kit update ECO
was built (464 cells added, 231 removed, 1,197 nets rerouted), and its
sign-off was not run.
