====================================================
r23: release run of 1.1, stopped in the ECO sign-off
====================================================

Commit dd63ea0, run by ``make -k -j3 signoff`` from a clean checkout with
an empty build folder, at 4 threads a session and 8 in the detailed
route, on a 15-core machine. No file of its checkout or build folder was
touched while it ran. It started at 16:23 and was stopped at about
20:15, while the sign-off of the ECO database was still running, since
the work had to land; it has no exit status. The frozen GDS was written
at 18:41 (139 minutes: detailed route 61, slew round 24), the ECO GDS at
19:37.

The sign-off of the frozen database, ``signoff run --release``, ended
with::

    SIGNOFF PASS tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off of the ECO database was still running when the run was
stopped, and gave no verdict. Both sign-off runs wrote into the one log
of the make run, so the checks that it had passed by then are not
listed here.
The record check compared the figures with ``runs/signoff.csv``, which
held those of the sign-off of r21 for ``tae`` and of the sign-off of
r21's kit update ECO for ``tae_eco`` (run record r22), recorded before
this run.

Project checks that passed on the frozen database: scan shift (8 chains,
305 clock branch changes and 504 leaf changes in 7,308 hops), four-state
reset, clock tree at SS, TT and FF, congestion, final targets, floorplan
and scan targets, ECO margin and the size report (56,322 cells, 24
shift hold buffers, both 1.1 targets met). The frozen hand-off views
were built and their port check passed. On the ECO database (462 cells
added, 231 removed, 2 resized and 1,194 nets rerouted in the setup
round, one cell and two nets in the hold round) the banned instance
check, the clock tree report at SS, TT and FF, scan shift and the final
targets passed. The ECO hand-off views were not finished.

The slew round found the same net as in r22 and put in the same buffer.

Release 1.0 against release 1.1
===============================

The ECO columns of release 1.1 are the sign-off figures of r21's kit
update ECO (run record r22), whose frozen database lacks only the slew
round's buffer, except the clock tree rows and the SLVT share, which are
r23's project checks on its own ECO database. Release 1.0's figures are
those of its release run r16, except where
the row names its rebuild r17 (commit 3ce0b6f from an empty folder,
taken to the repair rounds at global route). Timing is sign-off's, the
clock tree figures the project's clock tree report, both on extracted
wires; the ECO database is timed with the kit update's rules.

============================= =============== =============== =============== ===============
Figure                        1.0 frozen      1.1 frozen      1.0 ECO         1.1 ECO
============================= =============== =============== =============== ===============
Placed standard cells         62,094          56,322          62,333          56,555
Cell area (um2)               7,932           7,553           7,931           7,552
Hold buffers, macro inputs    310 (r17)       40
Hold buffers, shift paths     3,881 (r17)     24
Hold buffers, input ports     869 (r17)       319
Hold buffers, other paths     1,912 (r17)     615
Hold buffers in all           6,972 (r17)     998
Clock branch changes, scan    3,223 (r17)     305
Power, workload (mW)          89.8            89.58           90.1            89.87
Leakage power (mW)                            1.85                            1.85
Setup WNS at SS (ps)          +42.6           +38.1           +35.5           +37.6
Setup WNS at TT (ps)          +88.8           +87.8           +88.2           +87.0
Setup WNS at FF (ps)          +114.6          +114.1          +114.0          +113.6
Hold WNS at SS (ps)           +24.6           +20.8           +25.4           +24.0
Hold WNS at TT (ps)           +11.6           +13.1           +12.3           +15.5
Hold WNS at FF (ps)           +6.3            +4.9            +6.9            +5.4
Shift setup at SS (ns)        +5.37           +5.31           +5.34           +5.30
clk insertion / skew, SS      315.6 / 63.8 ps 319.0 / 68.2 ps 324.1 / 67.0 ps 327.9 / 71.8 ps
clk_reg insertion / skew, SS  311.3 / 52.9 ps 305.7 / 39.2 ps 318.0 / 54.2 ps 312.0 / 40.0 ps
clk insertion / skew, TT                      237.6 / 54.2 ps                 244.2 / 57.0 ps
clk_reg insertion / skew, TT                  227.0 / 33.7 ps                 231.9 / 34.6 ps
clk insertion / skew, FF                      193.3 / 47.4 ps                 198.6 / 49.8 ps
clk_reg insertion / skew, FF                  184.7 / 30.5 ps                 188.5 / 31.3 ps
Port registers from mean (ps) 17.3            27.4            18.1            30.0
Setup, +10% wire cap. (ps)    +19.2           +23.1
SLVT cells                    352 (0.6%)      358 (0.6%)      624 (1.0%)      544 (1.0%)
Static drop                   5.09 mV         5.09 mV         5.09 mV         5.09 mV
============================= =============== =============== =============== ===============

Size report
===========

The rows of the frozen databases, release 1.0 from r17 at the first
hold round after global route (every hold buffer of 1.0 in place, no
fill), release 1.1 from this run's final database:

=========================== ========= ========== ========= ==========
Row                         1.0 cells 1.0 area   1.1 cells 1.1 area
=========================== ========= ========== ========= ==========
Engines                     23,958    2,502.8    23,958    2,503.2
Predicates                  14,409    1,534.4    14,409    1,534.4
Configuration registers     4,866     1,773.7    4,866     1,773.7
Capture                     723       176.1      723       176.1
Trigger                     158       27.7       158       27.7
History                     2,052     263.1      2,052     263.1
Scenario                    237       35.2       237       35.2
Event FIFO                  599       85.9       599       85.9
AXI register slave          2,309     317.9      2,309     318.0
Clock and reset             22        4.0        22        4.0
Shared by several units     10        1.1        10        1.1
Clock gates                 43        11.9       43        11.9
Clock tree buffers          660       210.1      660       210.1
Clock tree dummy loads      436       87.1       436       87.1
Placement buffers           3,608     308.8      3,606     308.7
Port buffers                445       33.0       445       33.1
Repair buffers and clones   47        5.0        296       36.1
Scan enable buffers         322       34.4       323       34.5
Hold buffers, macro inputs  310       22.6       40        4.1
Hold buffers, shift paths   3,881     282.9      24        2.4
Hold buffers, input ports   869       63.4       319       32.6
Hold buffers, other paths   1,912     139.4      615       62.8
Tie cells                   172       7.5        172       7.5
Standard cells              62,048    7,927.7    56,322    7,553.1
=========================== ========= ========== ========= ==========

The release 1.1 columns were read from this run's size report
(``build/checks/size_by_unit.log``) and equal those of the implementation
plan, section Size.

Two builds of one commit
========================

Every stage database of r23 from synthesis to the final frozen database
(``1_synth.v``, ``2_4_pdn.odb``, ``3_place.odb``, ``4_1_tree.odb``,
``4_2_scan.odb``, ``5_1_repair.odb``, ``5_2_route.odb``,
``5_2_slew.odb``, ``5_3_vt_hold.odb``, ``6_final.odb`` and
``6_final.v``) had the same checksum as that of the development build
r22, whose early stages were made by earlier runs of the same stage
scripts; the extracted SPEF of the routed database differed only in its
date line. The sign-off of r22's frozen database and r23's gave the same
figures. The ECO databases were not compared with r21's, whose frozen
database lacks the slew buffer: r23's ECO added 463 cells where r21's
added 465.
