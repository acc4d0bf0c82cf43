===================================
r09: one build from a clean checkout
===================================

``make -k signoff`` on a clean checkout of commit a645c58, with an empty
build folder: the frozen RTL of commit 3671201 and the stage scripts of
r08, with a cut pitch on the via stacks over the inner scenario macros.
It ran synthesis, every stage to the GDS, ``signoff run
signoff/tae.toml`` and the project's own checks in one invocation, in
1 hour 53 minutes on this machine, with other runs beside it from the
clock tree on.

============================ =========== ================================
Step                         Minutes     Result
============================ =========== ================================
Synthesis                    4
Floorplan, scan, grid, place 12          WNS +11.5 ps, placement estimate
Clock tree                   5
Global route                 19          no overflow
Repair rounds                2.5
Detailed route               27.5        0 violations
Finish and GDS               1.5
Sign-off                     37          SIGNOFF FAIL, 28 passed
Project checks               4           clock tree failed at SS
============================ =========== ================================

Sign-off
========

The cut pitch removed the V6 spacing markers, and the drc check failed
only because its pending row had nothing left to cover::

    FAIL  drc          3 of 4 items passed, 2065 s
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending
            row tae:drc:rule/V6.S.1-2-3: remove the row

The slack check failed on the three AXI ready outputs::

    FAIL  slack        41 of 42 items passed, 473 s
            fail output_setup/func/SS: -0.008666 ns (at least 0),
            u_clock_reset.core_rst_axi$_DFF_P_/QN to s_axi_wready;
            3 of 56 endpoints miss, by 0.02046 ns in all

These paths had passed by 0.3 to 5.2 ps in r06 to r08. The routing of
r09 differs from r08's only where the grid's vias changed, and the ready
outputs have no more margin than that. Every other check passed.

=============================== ========================================
Quantity                        Value
=============================== ========================================
Setup WNS at SS                 -8.7 ps (3 AXI ready outputs), +5.35 ns
                                shift
Hold WNS                        +2.7 ps at FF, +8.2 ps at TT, +9.6 ps at SS
Placed cells                    63,497, 7,320 registers, 8,034 um2
Utilization                     54.8% of the core
Detailed route violations       0; 748,602 vias
DRC                             0 markers of any judged rule; 73,637
                                markers of classes that stock blocks
                                break too
Power, workload at 900 MHz      89.8 mW, 77.3 mW in the macros
Static drop                     5.09 mV (0.73%)
Gate-level bench                24 of 24
=============================== ========================================

Project checks
==============

The scan shift simulation (8 chains of 914 and 915), the four-state
reset simulation, the congestion report, the final target check and the
floorplan check passed. The clock tree report failed at SS::

    clk        6924     281.5     361.5      80.0  350/80  u_scenario.store_ce[0]$_SDFF_PP0_/CLK
    clk_reg     412     263.4     322.4      59.0  420/80  u_regs.s_axi_rdata[20]$_SDFFE_PP0P_/CLK
    CLOCK TREE FAIL SS: clk insertion 361.5 ps over 350; clk skew 80.0 ps over 80

TT (275.4 ps, 70.1 ps) and FF (228.5 ps, 66.5 ps) passed.

Trials on the placed database
=============================

Trees were built from the placed database of this run with changed
settings, and judged with the clock tree report on the placement
estimate at SS.

================================================ ========== ========== =========
Tree                                             Earliest   Latest     Skew
================================================ ========== ========== =========
As built in r09                                  273.2 ps   347.6 ps   74.4 ps
Sink clusters of 20                              278.6 ps   355.6 ps   77.0 ps
Sink clusters of 12 within 25 um                 280.5 ps   371.6 ps   91.0 ps
Clock gates ICGx2 in LVT                         253.1 ps   327.5 ps   74.4 ps
Clock gates ICGx4 in LVT                         253.1 ps   327.5 ps   74.4 ps
ICGx2 in LVT and BUFx24 in the buffer list       263.7 ps   339.5 ps   75.8 ps
ICGx2 in LVT, far registers moved                253.1 ps   316.4 ps   63.3 ps
================================================ ========== ========== =========

The RTL's clock gate wrapper instantiates ICGx1 in RVT, though clock
gates are to be LVT (implementation plan, section Clock tree). The gated branches set the balance,
since the builder delays the register branch to the gate outputs, so
faster gates took every sink 20 ps earlier. The latest sink was a
scenario control register 55 um from its leaf buffer, and four more
registers sat more than 30 um from theirs. Moved to the nearest leaf of
the same clock, they took the latest sink 11 ps earlier and the skew
11 ps lower. The tree stage took the LVT gates and the move of far
registers (r10).

Two ideas failed. Leaves whose sinks came after 318 ps, moved whole to
the net one level up, loaded the upper levels and made every sink later
(296.6 ps to 371.8 ps). A BUFx16f beside the clock pin, tried on the
tree of r10, made it 28 ps later, because the port's driver still
drives the pin and the buffer adds its own delay.
