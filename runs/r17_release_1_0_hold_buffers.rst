=========================================
r17: hold buffers of release 1.0 by cause
=========================================

Release 1.0 (commit 3ce0b6f) was built again from an empty build
folder on a new machine, through synthesis, placement, the tree and the
repair rounds at global route (``build/flow/5_1_repair.odb``). It was
not taken to GDS. Its size report at the first hold round at global
route gives the classes of hold buffers::

    Hold buffers, macro inputs        310         22.6    0.5%          0
    Hold buffers, shift paths        3881        282.9    6.3%          0
    Hold buffers, input ports         869         63.4    1.4%          0
    Hold buffers, other paths        1912        139.4    3.1%          0
    Standard cells                  62048       7927.7  100.0%       7320

All 6,972 hold buffers are BUFx2 in RVT. The tree stage put 6,554 of
them in, the repair of the global route stage 418, and the two hold
rounds at FF alone found nothing under their 5 ps margin::

    [INFO RSZ-0046] Found 4272 endpoints with hold violations.     (tree stage, SS and FF)
    [INFO RSZ-0046] Found 306 endpoints with hold violations.      (global route, SS and FF)
    worst slack min 12.0                                           (5_1_hold, FF alone)

Causes
======

The project's hold report (``scripts/hold_report.tcl``) was run on the
tree database before any repair, with FF alone and the placement
estimate. It sorts the endpoints under a margin by class and gives the
capture clock's lateness on the launch, the launch register's clock to
output, and the shortfall:

========= ===================== ===================== ============ =============
Class     Endpoints under 5 ps  Endpoints under 12 ps Capture late Clock to QN
========= ===================== ===================== ============ =============
shift     1,690                 2,562                 30.5 ps      33.4 ps
macro     654                   887                   34.8 ps      35.1 ps
port      311                   319                   26.3 ps      input port
register  171                   312                   42.2 ps      31.2 ps
========= ===================== ===================== ============ =============

Every endpoint short of the margin is clocked more than 10 ps later at
its capture than at its launch. Four causes in the flow were read off
the paths:

1. The chains follow position and not the tree. Of their 7,308 hops,
   4,485 cross from one leaf to another, and 1,302 of those are clocked
   later at the capture by more than 3 ps, by up to 56.2 ps.
2. Hold was repaired at the tree stage and at global route with SS and
   FF loaded in one session and a 12 ps margin. The session gives the
   register clock the latency of one corner at the other, and found
   4,272 endpoints where FF alone gives 4,080 under 12 ps and 2,826
   under the 5 ps of the later rounds.
3. Hold repair had BUFx2 as its only buffer, since the platform's
   exclusion of every xp drive also bars the delay cells HB1xp67 to
   HB4xp67. At FF an HB4xp67 gives about 30 ps for the area where a
   BUFx2 gives 13.
4. The tree is balanced at SS. At FF the gated configuration branches,
   which hold most of the cell delay of their path, arrive 30 to 45 ps
   ahead of the free-running leaves, whose long leaf wires scale less
   with the corner. A configuration register at 148 ps launches into a
   predicate field register at 195 ps, and the mean register arrival,
   which 4,872 gated configuration registers pull early, sets the port
   reference 26 ps ahead of the probe capture registers.

The chains are stitched again by leaf after the tree (r18), and hold is
repaired only by the rounds at FF with the delay cells (r19). The tree
balance at FF is left as it is (implementation plan, section Timing
closure).
