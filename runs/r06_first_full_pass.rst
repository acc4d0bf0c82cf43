========================
r06: first full pass
========================

The frozen RTL (commit 3671201) was taken from synthesis through every
stage to GDS with the stage scripts of commit bb36e40, and the whole
sign-off ran on it in both modes at SS, TT and FF, with the project's
own checks beside it. The run repaired timing with both corners in one
session only, before the single-corner repair rounds of r07 existed.

Results
=======

The sign-off figures below come from ``signoff run signoff/tae.toml``
on this database. The verdict was SIGNOFF FAIL, with 26 checks passed
and four failed: structure, drc, slack and record.

=============================== ========================================
Quantity                        Value
=============================== ========================================
Placed cells                    63,467 (synthesis 54,502), 7,320 registers
Die, core                       248.940 x 157.680 um, 244.620 x 153.360 um
Utilization                     54.8% of the core
Setup WNS, TNS at SS            -9.4 ps, -61.8 ps (16 endpoints)
Hold WNS                        FF -7.0 ps (6 endpoints), TT +2.0 ps,
                                SS +9.7 ps
Shift mode                      setup +5.33 ns at SS, hold as in func
Detailed route violations       0, wire length 558,547 um
DRC                             16 markers of V6.S.1-2-3
Power, workload at 900 MHz      89.8 mW, 77.3 mW of it in the macros
Static drop                     5.09 mV (0.73%), VSS at the event FIFO
Clock slew at the pins          25.1 ps at TT
Gate-level bench                24 of 24 runs, synthesized and final
Equivalence, RTL, crossings     pass
Coverage, mutants               lines 100%, branches 99.4%, mutants 93%
                                and 100% in control logic
=============================== ========================================

The worst setup paths are engine counters and states fed from the
configuration, each a few picoseconds short::

    g_engine[4].u_engine.state_q[17]$_SDFFE_PP0P_/D   1326.3 1335.7   -9.4 (VIOLATED)
    g_engine[3].u_engine.count_q[10]$_SDFFCE_PP0P_/D  1318.3 1324.4   -6.1 (VIOLATED)
    g_engine[1].u_engine.count_q[17]$_SDFFCE_PP0P_/D  1317.9 1323.3   -5.5 (VIOLATED)

The hold misses at FF are a scan input and probe capture registers,
which the flow had judged passing with the register clock's latency
taken from the other corner::

    g_engine[1].u_engine.u_config.cfg[228]$_DFF_P_/SI  204.8  197.7   -7.0 (VIOLATED)
    u_capture.s1_data[53]$_DFF_P_/D                     196.8  195.4   -1.4 (VIOLATED)

The project's clock tree report on the extracted database read::

    clk        6924     281.1     361.4      80.3  350/80
    clk_reg     412     264.7     344.2      79.5  420/80
    CLOCK TREE FAIL SS: clk insertion 361.4 ps over 350; clk skew 80.3 ps over 80

and passed at TT (275.5 ps, 70.3 ps) and FF (228.7 ps, 67.0 ps). The
latest sink is a scenario control register (``u_scenario.store_ce[0]``)
on a leaf buffer that the builder placed far from it. Sign-off's own
clock check passed, since it judges port registers against the mean
arrival and the clock pin slew.

The scan shift simulation passed on the final netlist (8 chains of 915
or 914 flip-flops), as did the four-state reset simulation, the
congestion report (26.9% at most in the north corners), the final target
check (SLVT 0%, outline as frozen) and the floorplan check.

Failures and causes
===================

* structure: bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` is constant,
  as the interface specification has it (OKAY or SLVERR only). They are
  now listed under ``[[allow]]``.
* drc: 16 markers of ``Min. spacing between V6 : 45nm`` at (58.43,
  136.05) and nearby, over the inner north-west scenario macro. The
  inner scenario macros' grid joins M5 to M8 with stacked vias and no cut
  pitch, so their V6 cuts stand too close. Not fixed in this pass: the
  grid's M5 to M8 connection needs a cut pitch like the M6 to M7 ones,
  and the whole back end must then run again.
* slack: the misses above. They led to the single-corner repair rounds
  of r07.
* record: ``runs/signoff.csv`` did not exist yet.

The ECO margin was measured on this database (implementation plan,
section Kit update margins): setup lost 29.6 ps, the core clock's
insertion 10.2 ps and its skew 4.2 ps with 10% more wire capacitance.

A timing ECO on the routed database, with one corner loaded, was tried
on the routed database of r05 and given up: after 100 hold cells the
incremental global route reported congestion (GRT-0116), and the
detailed route, allowed to go on, counted 2.4 million violations in its
first iteration. Repair with one corner loaded moved to the global
route stage (r07).
