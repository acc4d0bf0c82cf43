==========================================
r27: mended RTL on the frozen outline
==========================================

Commit ff83047, run by ``make -k -j3 signoff`` from a clean checkout
with an empty build folder and an empty home folder, at 4 threads per
OpenROAD run, on a 15-core machine. It started at 15:34:53 and wrote the
frozen GDS at 16:44. The commit fixes the two faults that run r26 showed
on the mended RTL of commit 3c1f4f3.

Fixes
=====

The floorplan script sized the core from the synthesized cell area, so
the 142 cells that the RTL mend added widened the die of r26 to
249.264 um. The flow settings now hold the core of the RTL freeze,
244.620 x 153.360 um, and the floorplan stops with FLW-0121 when the
settings are not whole row pairs and sites. The floorplan check holds
the settings to the frozen core. Both were seen to fail on a bad input
in a scratch checkout: a core width of 244.600 um stopped the floorplan
of r26's netlist::

    [ERROR FLW-0121] Core 244.600 x 153.360 um is not whole row pairs and sites.

and a core height of 153.900 um in the settings, with r26's databases,
gave::

    FAIL  settings_outline       settings core 244.620 x 153.900 um, frozen 244.620 x 153.360 um

The slew round of r26 gave one BUFx4 to all 56 far scan enable pins of
net ``net8073`` in ``g_engine[2]`` (farthest load 20.4 um from the
driver), and sign-off read 0.3222 ns at SS on 11 of them. The round now
splits the far loads of a net into groups of at most 24 along their
longer extent, one buffer each. On r26's routed database the new round
put 4 buffers in 2 nets, and the project's timing at SS on its extracted
wires showed no slew violation, with 105.7 ps on
``g_engine[2].u_engine.u_config.cfg[246]``/SE.

Frozen flow
===========

================================================ =============== ===============
Figure                                           r27 (ff83047)   r26 (3c1f4f3)
================================================ =============== ===============
Die                                              248.940 x       249.264 x
                                                 157.680 um      157.680 um
Starting utilization (floorplan log)             52.07%          not read
Hold buffers of the first repair round at FF     1,189           1,383
Hold buffers of the last repair round at FF      11              not read
Worst setup after the setup round at grt (ps)    +30.7           +28.5
Detailed route violations, iterations            27,441, 4,609,  28,213, 4,805,
                                                 3,210, 57, 12,  3,536, 92, 0
                                                 12, 0
Slew round                                       3 buffers in    2 buffers in
                                                 2 nets          2 nets
Placed standard cells (final target check)       56,679          56,869
================================================ =============== ===============

The slew round split the 46 far loads of ``net8060`` (``g_engine[1]``
scan enable, up to 379.3 ps before the round) into two groups of 23.

Sign-off of the frozen database
===============================

``signoff run --release`` on the frozen database ended::

    SIGNOFF FAIL tae (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels

The outline (die 39,252.9 um2), the electrical check (13 of 13 items,
no slew over the limit), power (89.66 mW), record (17 of 17 items) and
every other check passed. Slack failed on hold at FF::

    fail hold/func/FF: -0.003156 ns (at least 0), u_regs.g_stage[5].value[6]$_DFFE_PP_/QN to u_scenario.g_store[3].u_store.u_macro/wd_in[166]; 2 of 16489 endpoints miss, by 0.006061 ns in all

The two endpoints, ``wd_in[166]`` and ``wd_in[160]`` of the scenario
macro ``u_scenario.g_store[3]``, were already left at -1.4 and -2.9 ps
by the last hold round at global route (``5_1_repair``), whose
``repair_timing -hold`` found 14 endpoints and inserted 11 buffers. No
later stage of the frozen flow repairs hold; the threshold swaps only
put swapped cells back. Their setup slack at SS is 745 ps. The project's
ECO margin script read the same -3.2 ps at FF.

The fix, in run r28, is a hold round on the routed database after the
threshold swaps.

The project checks of this database (scan shift, four-state reset,
clock tree at SS, TT and FF, congestion, final targets, size by unit,
ECO margin) passed. The kit update ECO and its sign-off ran in the same
make run; run r28 replaces both, so their figures are not quoted here.
