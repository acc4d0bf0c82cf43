==========================================================
r30: release build with the fifo check of the drop count
==========================================================

Commit df7a5c8, which holds the RTL, constraints and flow of release
1.2 (commit 80fef86) and the bench of commit 9058611, run by ``make -k
-j3 signoff`` from a clean checkout, an empty build folder and an empty
home folder, at 4 threads per OpenROAD run, on a 15-core machine. It
started at 12:47 and ended at 15:41:27 with exit status 0 after 10,476
s; in its first 17 minutes a local run of ``.ci/run`` and a sign-off run
of lock, design and bench shared the machine. No release was made from
it: release 1.2 stays commit 80fef86.

Its purpose was the gate-level bench with the longer ``fifo`` run: a
core reset that flushes a full FIFO once the drop count has saturated,
after which the load record must carry 65,535 (README, section Status).

Sign-off
========

Both levels passed with ``--release``::

    SIGNOFF PASS tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tae_eco: 31 passed; not applicable: antenna, rebuilt, levels

The gate-level bench passed 24 of 24 items on each level, every run on
the synthesized and the final netlist from seeds seed1, seed2, seed3 and
ones. Run ``fifo`` on the final netlist logged, for each seed::

    BENCH PASS
    fifo: 141825 core cycles, 392 records written, 131492 dropped, 132137 samples evaluated

The RTL bench passed 15 of 15 items, coverage was 100% of lines (468 of
468) and of branches (186 of 186), and mutants 28 of 30 and 20 of 20,
with the two survivors of release 1.2.

=============================== ============ ============ ============
Quantity                        r28 frozen   r30 frozen   r30 ECO
=============================== ============ ============ ============
Setup WNS at SS                 +39.6 ps     +39.6 ps     +37.5 ps
Hold WNS at FF                  +5.7 ps      +5.7 ps      +5.1 ps
Placed standard cells           56,684       56,684       56,973
Cell area                       7,612.8 um2  7,612.8 um2  7,611.6 um2
Power, workload                 89.66 mW     89.66 mW     89.97 mW
Static IR drop                  5.09 mV      5.09 mV      5.09 mV
Stock-rule DRC markers          73,899       73,899       74,328
``clk`` insertion, skew at SS   320.8, 58.7  320.8, 58.7  329.7, 61.5
``clk_reg`` insertion, skew     296.7, 31.9  296.7, 31.9  302.9, 32.5
RTL simulation time             2.84 s       4.24 s       4.10 s
=============================== ============ ============ ============

The r28 column is from run record r28; the ECO figures of r30 equal
r28's ECO column. The build folder of r28 was not on the machine, so
the netlists and databases of r30 were not compared with r28's byte by
byte; only the sign-off figures above and the project's clock tree
reports were compared. The clock tree report of r30's final database
at SS::

    clock     sinks  min (ps)  max (ps)      skew   limit  latest sink
    clk        6944     262.1     320.8      58.7  350/80  u_scenario.store_ce[1]$_SDFF_PP0_/CLK
