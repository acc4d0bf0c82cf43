=============================================
r24: release run of 1.1, SIGNOFF PASS on both
=============================================

Commit 6cd9ae0, run by ``make -k -j3 signoff`` from a clean checkout with
an empty build folder and an empty home folder, at 4 threads per OpenROAD run
and 8 in the detailed route, on a 15-core machine. No file of its
checkout or build folder was touched while it ran. It started at
20:52:06 and ended at 23:16:28 (144 minutes) with exit status 0, so
every target of ``make signoff`` was made and every project check that
make runs passed. The frozen GDS was written at 22:02 (70 minutes, about
28 of them in the detailed route), the ECO GDS at 22:32 (100 minutes).

The two sign-off runs, ``signoff run --release`` on each database, ended
with::

    SIGNOFF PASS tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tae_eco: 31 passed; not applicable: antenna, rebuilt, levels

Their record checks compared the figures with ``runs/signoff.csv`` as it
stood at commit 6cd9ae0 (those of the sign-off of r21 for ``tae`` and of
r21's kit update ECO for ``tae_eco``, run record r22) and found each
within 2%.

Project checks read in the log as passing: the clock tree report at SS,
TT and FF, scan shift on both databases (8 chains, 4 of 915 and 4 of 914
flip-flops; 305 clock branch changes and 504 leaf changes in 7,308
hops), the size report (56,322 placed cells against at most 59,000, 24
shift hold buffers against at most 600, 7,320 registers), the port
checks of both view sets and the ECO margin script. The other project
checks are make targets of ``signoff`` too, so the exit status 0 says
that they passed as well; their logs were not read before they were
lost (below).

What was kept and what was lost
===============================

Once the run had ended, copies were taken of the frozen database
(``1_synth.v``, ``6_final.odb``, the GDS, the SPEF, the Liberty copies
and the frozen views) and of the ECO database (``7_eco_final.odb``, its
GDS, SPEF, netlist and the kit update files), with their MD5 sums, and
the sign-off figures were recorded from them (below). The next release
run was then started by a script that removes the previous release
folder before it begins, and it removed r24's build folder and make
log: the logs of the ECO project checks and the sign-off output folders
of the release run are gone. The figures below were read from the
sign-off report of the frozen database before that, and from the record
run on the kept ECO database, which signs off the same files. The
script now gives every release run a folder and log of its own.

Figures
=======

Frozen database (sign-off report of the release run): 56,322 placed
cells, 7,553.14 um2, workload power 89.576 mW (macros 77.25 mW, leakage
1.85 mW), setup +38.1, +87.8 and +114.1 ps at SS, TT and FF, hold
+20.8, +13.1 and +4.9 ps, shift setup +5.31 ns at SS, static drop 0.73%
(5.09 mV), 74,568 stock-class DRC markers and no marker of a judged
rule, 0 router violations, port registers within 27.4 ps of the mean
arrival at SS, clock slew 25.6 ps. The clock tree report gave the same
figures as in r23 at every corner (``clk`` 319.0 / 68.2 ps, ``clk_reg``
305.7 / 39.2 ps at SS), and the ECO margin script ``clk_reg`` 312.0 /
40.0 ps at +10% wire capacitance.

ECO database (sign-off of the kept copy, ``signoff run --record``):
56,554 placed cells, 7,551.97 um2, 89.874 mW, setup +38.1, +87.0 and
+113.6 ps, hold +24.0, +15.5 and +5.4 ps, shift setup +5.30 ns, 75,029
stock-class DRC markers, port registers within 30.0 ps. Its frozen
check counted 463 cells added, 231 removed, 159 resized, 0 moved and
1,474 nets rerouted, and no change to any frozen item.

The port registers' spread was read on this database: at every corner
the latest port register is ``u_scenario.store_ce[1]``, the scenario
macro's chip enable register, 295.3 ps against a mean of 267.9 ps at
SS. It sits on leaf ``clknet_leaf_29_clk_regs`` of four sinks, whose
buffer input sees 16.0 ps of wire and 66 ps of slew from
``clkbuf_4_5__f_clk_regs``. Release 1.0's database was not read for
comparison, so why the spread rose from 17.3 ps stays open.

Record renewed
==============

``runs/signoff.csv`` was then written again from these databases, each
by ``signoff run --record`` in a folder of its own: the rows of ``tae``
from the frozen database (SIGNOFF PASS, 29 checks; 7,553.14 um2, setup
+38.1 ps, 558,330 um of wire) and those of ``tae_eco`` from the ECO
database (SIGNOFF PASS, 30 checks; 7,551.97 um2, setup +38.1 ps, hold
+5.4 ps, 558,941 um of wire). This is commit 14616fe, the commit of the
next release run, r25.

Layout pictures
===============

The layout pictures and drop maps drawn again from r24's databases and
sign-off output by ``scripts/layout_picture.sh`` and
``scripts/drop_map.py`` were byte-identical to those committed from r23.
The placed picture was not drawn again.
