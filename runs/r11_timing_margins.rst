===================================
r11: timing and tree margins kept
===================================

The stage scripts of commit 87310ea on the frozen RTL of commit 3671201.
The build folder was seeded with the synthesis, floorplan and placement
of r10, whose inputs are unchanged, and ``make -k signoff`` redid the
rest from the clock tree. The two early registers are fed three levels
above their leaves, and the threshold swaps read a SPEF from an
extraction session of their own. The figures of the README come from
this run.

Stages
======

The tree stage fed the early registers from the second level::

    Register u_clock_reset.core_rst_axi$_DFF_P_ on its own leaf buffer, fed from clknet_2_1_0_clk_regs.
    Register u_clock_reset.phase_out$_DFF_P_ on its own leaf buffer, fed from clknet_2_3_0_clk_regs.

The global route had no overflow and the detailed route ended with 0
violations. The setup round of the threshold swaps reported::

    worst slack max 20.4
    Pass 1: 50 endpoints short of 35 ps, 280 cells to SLVT.
    Pass 2: 0 endpoints short of 35 ps, 0 cells to SLVT.
    worst slack max 42.1
    SLVT cells: 280 of 62655, 0.4%.

The hold round at FF found no endpoint under its 2 ps margin (+4.4 ps).

Sign-off
========

``signoff run signoff/tae.toml`` ended with SIGNOFF FAIL, 28 checks
passed and two failed, neither on the design::

    fail pending/rule/V6.S.1-2-3: nothing fails under the pending row
      tae:drc:rule/V6.S.1-2-3: remove the row
    fail setup_slack_ns: 0.042099, recorded as 0.000457 (within 0.0222)

The DRC row was removed from ``signoff/pending``. The figures of
``runs/signoff.csv`` were renewed from this database by a run of the
timing, clock, power, drop and layout checks with ``--record``; the
bench, coverage and mutant figures are those of r08, on the same RTL.

=============================== ========================================
Quantity                        Value
=============================== ========================================
Setup WNS                       +42.1 ps at SS, +101.1 ps at TT,
                                +122.5 ps at FF; +5.33 ns shift
Hold WNS                        +4.4 ps at FF, +15.2 ps at TT, +26.8 ps at SS
Placed cells                    62,655, 7,320 registers, 7,973 um2
SLVT cells                      280 (0.4%)
Utilization                     54.7% of the core
Detailed route violations       0; 743,214 vias
DRC                             0 markers of any judged rule; 73,528
                                markers of classes that stock blocks
                                break too
LVS, equivalence, RTL, routing  pass
Power, workload at 900 MHz      89.8 mW, 77.3 mW in the macros, 3.6 mW
                                in the clock, 1.8 mW leakage
Static drop                     5.09 mV (0.73%)
Gate-level bench                24 of 24 (synthesized and final netlists)
=============================== ========================================

Project checks
==============

The scan shift simulation (8 chains of 914 and 915), the four-state
reset simulation, the congestion report, the final target check and the
floorplan check passed. The clock tree report of the make run, whose
skew still counted the early registers, failed at TT (93.2 ps) and FF
(80.8 ps). With the early registers as a group of their own (commit
cb3cdc8) it passed at every corner::

    clk        6924     263.3     336.9      73.7  350/80  u_scenario.store_ce[1]$_SDFF_PP0_/CLK
      registers   6908     278.0     336.9      59.0
      macros     14     263.3     307.9      44.6
      offset      2     221.1     222.8       1.7
    clk_reg     412     248.5     323.8      75.4  420/80  u_regs.s_axi_rdata[20]$_SDFFE_PP0P_/CLK
    CLOCK TREE PASS SS

The first ECO margin run stopped because four sessions wrote the same
Liberty copies at once (STA-0164); with a folder each it read::

    quantity                         base     raised     change
    setup WNS SS (ps)                42.1       20.8      -21.3
    hold WNS FF (ps)                  4.4        4.6       +0.2
    clk insertion SS (ps)           336.9      346.6       +9.7
    clk skew SS (ps)                 73.7       77.2       +3.5
    clk_reg insertion SS (ps)       323.8      332.1       +8.3
    clk_reg skew SS (ps)             75.4       77.9       +2.5

Open
====

The ``clk_reg`` skew is 0.4 ps over its 75 ps margin for the kit update
and stands in ``signoff/pending``. Every other margin is kept. Sign-off's
own clock skew figure (106.7 ps) counts the two early registers.
