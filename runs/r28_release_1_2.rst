=====================================
r28: release run of release 1.2
=====================================

Commit 80fef86, run by ``make -k -j3 signoff`` with an empty home folder,
at 4 threads per OpenROAD run, on a 15-core machine. It started at
17:01:16 and ended at 18:41:11 with exit status 0.

Build folder
============

The build folder was a copy of the synthesis, floorplan, placement,
tree, global route and detailed route stages of run r27 (commit
ff83047, built from an empty folder), with their stamps, and of its
ORFS and kit update folders. Commit 80fef86 changes ``eco_route.tcl``,
``finish.tcl`` and the Makefile, so the stamps redid the slew round and
every stage after it. The slew round and both threshold swap stages
came out byte-identical to r27's (SHA-256 of ``5_2_slew.odb`` and
``5_3_vt_hold.odb``).

Run r29 repeated the whole build as a check of this shortcut: ``make -k
-j3 signoff`` from a clean checkout of 80fef86 and an empty folder,
started at 18:28:56. Its synthesized netlist and final netlist are
byte-identical to r28's. Its databases match r28's up to the tree
(``4_cts.odb``) and differ in their bytes from the global route on
(``5_1_grt.odb`` is 4 bytes longer), while the global route log, the
final summary report and the netlists agree; the cause was not read.
The sign-off of its frozen database ended::

    SIGNOFF PASS tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and each of its 93 figures equals r28's but the RTL simulation time
(3.84 s against 2.84 s). The sign-off of its ECO database ended::

    SIGNOFF PASS tae_eco: 31 passed; not applicable: antenna, rebuilt, levels

with every figure equal to r28's but the RTL simulation time. The make
run had not ended when this record was written.

Hold round on the routed database
=================================

Run r27 left two hold misses at FF, at ``wd_in[166]`` and ``wd_in[160]``
of ``u_scenario.g_store[3]`` (-3.2 and -2.9 ps, run record r27). The new
stage ``5_4_hold`` runs the ECO hold round on the swapped database with
the wires extracted after the slew round, which the swaps leave as they
are. Its ``repair_timing -hold`` at a 5 ps margin found 5 endpoints and
inserted 5 buffers, which the incremental route connected with no
violation (5 cells added, 10 nets rerouted). The round then puts a
delay cell in front of each endpoint that still misses hold; none was
left::

    Endpoints that miss hold after repair_timing: 0
    Delay cells inserted: 0

That second step was exercised on its own on r27's swapped database,
with ``repair_timing`` left out: it put an HB1xp67 in front of both
misses, which then read +18.4 and +18.8 ps at FF on placement
estimates of the new nets.

Sign-off
========

Both levels passed with ``--release``::

    SIGNOFF PASS tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tae_eco: 31 passed; not applicable: antenna, rebuilt, levels

The record checks (17 of 17 items on each level) passed against
``runs/signoff.csv`` as recorded for release 1.1, so the file was not
renewed.

=============================== ============ ============ ============
Quantity                        r27 frozen   r28 frozen   r28 ECO
=============================== ============ ============ ============
Setup WNS at SS                 +39.6 ps     +39.6 ps     +37.5 ps
Hold WNS at FF                  -3.2 ps      +5.7 ps      +5.1 ps
Placed standard cells           56,679       56,684       56,973
Cell area                       7,612.5 um2  7,612.8 um2  7,611.6 um2
Power, workload                 89.66 mW     89.66 mW     89.97 mW
Static IR drop                  5.09 mV      5.09 mV      5.09 mV
Stock-rule DRC markers          73,899       73,899       74,328
``clk`` insertion, skew at SS   320.8, 58.7  320.8, 58.7  329.7, 61.5
``clk_reg`` insertion, skew     296.7, 31.8  296.7, 31.9  302.9, 32.5
=============================== ============ ============ ============

Kit update ECO
==============

The banned instance check found 284 instances. The setup round added
572 cells, removed the 284, resized 6 and rerouted 1,500 nets; its first
detailed route ended with no violation, so the DRT-1231 handling was
not needed. The threshold swaps moved 497 cells to SLVT, and the hold
round added one buffer and rerouted two nets. No start cell moved.
Sign-off counts 573 cells added and 1,847 nets rerouted.

Project checks
==============

Scan shift (8 chains of 917, 277 clock branch changes in 7,328 hops),
four-state reset, the clock tree report at SS, TT and FF, congestion,
final targets, ECO margin, size by unit and the banned instance check
passed on their databases, and both view sets were built with their
port and pin order checks passing. The clock tree report notes ``clk``
insertion at 320.8 ps, over its 320 ps build target and within the 350
ps limit. The early registers lead the mean arrival by 83.8 and 77.9 ps
at SS, inside the allowed 70 +- 15 ps. The ECO margin script read a
setup loss of 26.1 ps at SS with 10% more wire capacitance (+39.6 to
+13.5 ps), against 15.0 ps in release 1.1; the paths behind the larger
loss were not read.

Layout pictures
===============

The five pictures in ``doc/`` were drawn from this run:
``scripts/layout_picture.sh`` on ``build/flow/3_place.odb``,
``build/flow/6_final.odb`` and ``build/eco/7_eco_final.odb`` (the
800-pixel pictures are committed), and ``scripts/drop_map.py --supply
0.7 --width 800`` on the voltage files of the frozen database's
sign-off with the final database's box file. The drop maps give
3.47 mV worst on VDD, at ``u_scenario.g_store[1]``, and 5.09 mV on VSS,
at ``u_event_fifo.g_fifo[1]``.

Report excerpts
===============

Worst setup paths of sign-off, functional mode at SS (slack in ns)::

    0.0396 u_clock_reset.phase_out$_DFF_P_ -> s_axi_phase (output port clocked by clk)
    0.0400 g_engine[5].u_engine.u_config.cfg[482]$_DFF_P_ -> g_engine[5].u_engine.state_q[29]$_SDFFE_PP0P_
    0.0409 u_clock_reset.core_rst_axi$_DFF_P_ -> s_axi_arready (output port clocked by clk_reg)
    0.0412 u_clock_reset.core_rst_axi$_DFF_P_ -> s_axi_wready (output port clocked by clk_reg)
    0.0414 g_engine[3].u_engine.u_config.cfg[485]$_DFF_P_ -> g_engine[3].u_engine.state_q[16]$_SDFFE_PP0P_

Worst hold paths of sign-off, functional mode at FF (slack in ns)::

    0.0057 u_history.s2_data[140]$_DFF_P_ -> u_history.g_bank[0].g_slice[2].u_sram.u_macro
    0.0059 g_engine[4].u_engine.u_config.cfg[352]$_DFF_P_ -> g_engine[4].u_engine.state_q[25]$_SDFFE_PP0P_
    0.0064 u_history.s2_data[160]$_DFF_P_ -> u_history.g_bank[1].g_slice[2].u_sram.u_macro
    0.0064 u_history.s2_data[209]$_DFF_P_ -> u_history.g_bank[0].g_slice[3].u_sram.u_macro
    0.0064 u_regs.g_stage[3].value[19]$_DFFE_PP_ -> u_scenario.g_store[3].u_store.u_macro

Track use of the north corners at global route (congestion report, %)::

    region               size (um)          track use per layer (%)
                                                M2    M3    M4    M5    M6    M7
    north-west corner    86.8 x 47.5           2.6   2.7   5.4   3.7  18.8   0.8
    west pair channel    20.3 x 47.5           9.8  10.5  22.1  12.6  23.2   2.3
    north-east corner    86.5 x 47.5           1.5   1.8   4.4   2.8  19.6   0.5
    east pair channel    19.9 x 47.5           5.3   7.7  15.8  11.2  27.6   2.0
    CONGESTION PASS: every north corner layer below 70.0%

Static drop (drop map script on sign-off's voltage files)::

    VDD  worst    3.469 mV   mean    0.222 mV   worst at u_scenario.g_store[1].u_store.u_macro (72.35, 131.47)
    VSS  worst    5.094 mV   mean    0.306 mV   worst at u_event_fifo.g_fifo[1].u_fifo.u_macro (130.76, 137.52)
