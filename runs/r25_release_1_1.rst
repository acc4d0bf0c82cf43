==========================
r25: release run of 1.1
==========================

Commit 14616fe, run by ``make -k -j3 signoff`` from a clean checkout with
an empty build folder and an empty home folder, at 4 threads per OpenROAD run
and 8 in the detailed route, on a 15-core machine. No file of its
checkout or build folder was touched while it ran. It started at
23:37:21 and ended at 01:44:30 (127 minutes) with exit status 0. The frozen GDS was
written at 00:40 (63 minutes), the ECO GDS at 01:05 (88 minutes). A
first start of the same commit at 23:22 was ended in synthesis by the
stop of every job on the machine, and its folder was removed before this run
began; it decided nothing.

Commit 14616fe differs from r24's commit 6cd9ae0 only in
``runs/signoff.csv``, whose rows were recorded from r24's databases (run
record r24), so this run's record checks compare with figures of the
same stage scripts.

The two sign-off runs, ``signoff run --release`` on each database, ended
with::

    SIGNOFF PASS tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tae_eco: 31 passed; not applicable: antenna, rebuilt, levels

Their record checks passed all 17 of their items against
``runs/signoff.csv``. The exit status 0 of ``make -k`` says that every
target of ``signoff`` was made: both sign-off runs, every project check
and both view sets. The figures of both sign-off reports equal those
that ``runs/signoff.csv`` was recorded from (run record r24) in every
field but the time that the RTL simulation took.

Project checks that passed (logs in ``build/checks``): scan shift on
both databases (8 chains, 4 of 915 and 4 of 914 flip-flops; 305 clock
branch changes and 504 leaf changes in 7,308 hops), four-state reset,
the clock tree report at SS, TT and FF on both databases, north-corner
congestion, final targets on both databases (SLVT share 0.6% frozen and
1.0% ECO), the floorplan and scan target check, the ECO margin script,
the size report (56,322 placed cells against at most 59,000, 24 shift
hold buffers against at most 600), the banned instance check on the ECO
database (0 left) and the port checks of both view sets (the probe pin
order check among them). The kit update ECO added 462 cells, removed
231, resized 2 and rerouted 1,194 nets in its setup round and added one
cell and rerouted 2 nets in its hold round, by the flow's own count;
sign-off's frozen check counts 463 added, 231 removed, 159 resized (the
threshold swaps among them), 0 moved and 1,474 nets rerouted.

Release 1.0 against release 1.1
===============================

Release 1.1's columns are from this run: timing, power, cells, area,
port registers and static drop from its two sign-off reports, the clock
tree figures from the project's clock tree report on both databases,
the SLVT share from the final target check, hold buffers from the size
report, clock branch changes from the scan shift report and the +10%
wire capacitance row from the ECO margin script. Release 1.0's figures
are those of its release run r16, except where the row names its
rebuild r17 (commit 3ce0b6f from an empty folder, taken to the repair
rounds at global route). Timing is sign-off's, the clock tree figures
the project's clock tree report, both on extracted wires; the ECO
database is timed with the kit update's rules.

============================= =============== =============== =============== ===============
Figure                        1.0 frozen      1.1 frozen      1.0 ECO         1.1 ECO
============================= =============== =============== =============== ===============
Placed standard cells         62,094          56,322          62,333          56,554
Cell area (um2)               7,932           7,553           7,931           7,552
Hold buffers, macro inputs    310 (r17)       40
Hold buffers, shift paths     3,881 (r17)     24
Hold buffers, input ports     869 (r17)       319
Hold buffers, other paths     1,912 (r17)     615
Hold buffers in all           6,972 (r17)     998
Clock branch changes, scan    3,223 (r17)     305                             305
Power, workload (mW)          89.8            89.58           90.1            89.87
Leakage power (mW)                            1.85                            1.85
Macro power (mW)                              77.25                           77.25
Setup WNS at SS (ps)          +42.6           +38.1           +35.5           +38.1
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
Early registers' lead, SS     72.8 / 76.2 ps  80.9 / 74.7 ps  73.6 / 77.0 ps  82.0 / 75.3 ps
Early registers' lead, TT     52.9 / 55.6 ps  59.4 / 54.5 ps  53.4 / 56.1 ps  60.1 / 54.8 ps
Early registers' lead, FF     42.1 / 44.5 ps  47.9 / 43.6 ps  42.3 / 44.8 ps  48.4 / 43.8 ps
Port registers from mean (ps) 17.3            27.4            18.1            30.0
Setup, +10% wire cap. (ps)    +19.2           +23.1
SLVT cells                    352 (0.6%)      358 (0.6%)      624 (1.0%)      544 (1.0%)
Stock-class DRC markers       73,733          74,568          74,179          75,029
Static drop                   5.09 mV         5.09 mV         5.09 mV         5.09 mV
ECO removed / added / moved                                   231 / 470 / 0   231 / 463 / 0
ECO nets rerouted                                             1,207 (flow)    1,196 (flow), 1,474 (sign-off)
============================= =============== =============== =============== ===============

The early registers' lead is that of ``u_clock_reset.phase_out`` and
``u_clock_reset.core_rst_axi`` on the mean register arrival of ``clk``.

Size report
===========

The rows of the frozen databases, release 1.0 from r17 at the first
hold round after global route (every hold buffer of 1.0 in place, no
fill), release 1.1 from this run's size report
(``build/checks/size_by_unit.log``):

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

Two builds of the same stage scripts
====================================

This run and release run r24 (commit 6cd9ae0, the same stage scripts)
made the same files, each from an empty folder: the synthesized netlist
``1_synth.v``, the final frozen database ``6_final.odb``, the frozen
views' Liberty files at SS, TT and FF and their LEF, the ECO database
``7_eco_final.odb`` and its netlist had the same MD5 sums in both runs,
and the two GDS files of each database differed only in the dates of
their library and cell headers (compared with those dates blanked). Every
figure of this run's two sign-off reports equals that of the record
runs on r24's databases (run record r24) but the time that the RTL
simulation took, and so do those of the project checks that were
read in both runs: the clock tree report of the frozen database at SS,
TT and FF, scan shift, the size report and the ECO margin script. The
logs of r24's ECO project checks were lost before they were read (run
record r24). Release run r23 (commit dd63ea0)
gave the same frozen figures; its files were not compared with these by
checksum.

Layout pictures
===============

The five pictures in ``doc/`` were drawn again from this run:
``scripts/layout_picture.sh`` on ``build/flow/3_place.odb``,
``build/flow/6_final.odb`` and ``build/eco/7_eco_final.odb`` (the
800-pixel pictures are committed), and ``scripts/drop_map.py
--supply 0.7 --width 800`` on the voltage files of the frozen
database's sign-off (``build/signoff/ir``) with the final database's box
file. Each came out byte-identical to the committed file, so no picture
changed. The drop maps give 3.47 mV worst on VDD, at the scenario
macro ``u_scenario.g_store[1]``, and 5.09 mV on VSS, at the event FIFO
macro ``u_event_fifo.g_fifo[1]``.
