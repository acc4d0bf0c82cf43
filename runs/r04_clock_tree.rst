======================
r04: clock tree trials
======================

The tree was built on placed 6-engine databases with the flow's tree
builder, LVT buffers and the clock wires at the M5 resistance. The
trials used three placements: that of r03 (P1), that of the same RTL
with the stage scripts of this run (P2), and that of RTL 976601c with
the stitching fix of d863460 (P3).
Each trial stopped after the tree, and the project's clock tree report
measured it over every register and macro clock pin, one corner a run,
with placement parasitics.

Register clock
==============

With ``-balance_levels`` the first trees met the core clock but not the
register clock::

    clk        6935     286.5     363.9      77.4  350/80
    clk_reg     414     672.8     693.8      20.9  420/80
    CLOCK TREE FAIL SS: clk insertion 363.9 ps over 350; clk_reg insertion 693.8 ps over 420

The capture path of an AXI register showed the cause. The builder had
put 17 delay buffers ahead of the register clock gate, to bring its
input to the arrival of a register, and the ``clk_reg`` subtree then
came on top::

    17.9 2675.4 ^ delaybuf_19_clk/Y (BUFx16f_ASAP7_75t_L)
    33.4 2708.9 ^ u_clock_reset.u_reg_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)

``-no_insertion_delay`` removed the delay buffers everywhere and broke
the balance of the 42 load-slice gates instead (skew 174.8 ps at SS).
The tree stage now moves only the register clock gate ahead of its delay
buffers. Fed from the leaf net, ``clk_reg`` came to 365 to 404 ps at
SS, 50 ps after the core clock's registers; fed one level higher, and
ahead of the delay buffers there, to 302 to 322 ps, beside them.

Macro clock pins
================

Hung straight on the nearest register leaf, a scenario macro 61.7 um
from its leaf driver was the latest sink (366.0 ps, skew 81.8 ps). A
leaf buffer of its own beside the pin, fed from the net above that
leaf, gave 354.3 ps, 30 ps behind the registers, because the wire to it
still ran through the channels. Fed two levels above the leaf, the
macros came to 271.9 to 318.2 ps, ahead of the registers.

Clustering and output registers
===============================

Sink clusters of 50 sinks and 60 um made the tree worse (389.0 ps,
skew 111.3 ps at SS), so the builder's own clustering stays.

The earlier register clock moved the reference of the AXI output
budgets, and the ready outputs, which launch on ``clk`` from the gates'
reset copy, fell to -51.5 ps at SS. That copy and the phase register
are now clocked two levels above their leaf. Before any repair the
ready outputs then had +11.1 ps and ``s_axi_phase`` +18.1 ps.

============================== ========= ======== ========= ========= =========
Tree at SS, placement RC       Placement clk max  clk skew  clk_reg   clk_reg
                                         (ps)     (ps)      max (ps)  skew (ps)
============================== ========= ======== ========= ========= =========
first build                    P1        363.9    77.4      693.8     20.9
gate at leaf, macros on leaf   P2        366.0    81.8      338.0     19.9
macro buffers, one level up    P3        354.3    77.6      404.0     38.7
macro buffers, two levels up   P3        345.3    73.5      396.0     50.4
gate one level above leaf      P3        345.3    73.5      322.3     50.4
============================== ========= ======== ========= ========= =========

The last tree is inside every limit at SS and FF, with the core clock
25 ps over its 320 ps target. Not judged here: timing on routed
parasitics, which r05 gives.
