==================================
r26: layout of the mended RTL
==================================

Commit 3c1f4f3, which mends the event FIFO's lost flags across resets
and the history's freeze flag of samples after a freezing sample (the
only RTL change after the freeze), run by ``make -k -j3 final eco
views`` from a clean checkout with an empty build folder and an empty
home folder, at 4 threads per OpenROAD run and 8 in the detailed route,
on a 15-core machine. It started at 10:22:17, wrote the frozen GDS at
11:39 and ended at 11:52:56 with exit status 2, because the kit update
ECO stopped in its setup round.

Frozen flow
===========

Synthesis gave 54,644 cells, against 54,502 for the RTL of release 1.1
(run record r25). Every frozen stage passed. The figures below are the
flow's own, read from its logs; sign-off was not run on this database.

=============================================== =============== ===============
Figure                                          r26 (3c1f4f3)   release 1.1
=============================================== =============== ===============
Synthesized cells                               54,644          54,502
Hold buffers of the repair round at FF (grt)    1,383 and 4     not kept
Worst hold at FF before that round (ps)         -57.1           not kept
Worst setup after the setup round at grt (ps)   +28.5           not kept
Detailed route violations, iterations           28,213, 4,805,  not kept
                                                3,536, 92, 0
=============================================== =============== ===============

The hold round inserted 1,383 buffers, where run r20 of the same stage
scripts inserted 996. Why it needs more was not found: the hold report
by class was not run on this database.

ECO stop
========

The setup round of the kit update ECO replaced the banned cells and
repaired setup (flow count: 568 cells added, 284 removed, 1 resized, 0
moved, 1,477 nets rerouted), and its detailed route stopped in the
second optimization iteration::

    [ERROR DRT-1231] Pin u_history.stop_index\[0\]$_DFF_P_/SI does not have access point
    [ERROR FLW-0901] Detailed route of the ECO failed: DRT-1231

The pin's net (``_003630_``) was not touched by the ECO. The ECO script
was written to unroute a net that DRT-1231 names and route again, but
it searched the caught error message, which holds only the message
code, so it found no net and stopped. Commit 445079f looks the pin up in
a log of each detailed route attempt and unroutes its net before the
next attempt. The banned instances of this netlist number 284 (231 in
release 1.1), within the ECO's limit of 300.

Second part
===========

At commit 445079f, ``make -k -j3 signoff`` was started in the same
build folder at 12:57. Because ``eco_route.tcl`` is also the script of
the frozen slew round, the stamps redid ``5_2_slew`` and the stages
after it; ``5_2_slew`` ended at 14:52 and the frozen GDS was written at
14:56. The synthesized netlist, final frozen database and final netlist
came out byte-identical to those of the first part (SHA-256 compared),
so the mended script changes nothing where the router does not stop.
The ECO setup round and the sign-off run of the frozen database started
at about 15:00 and had not finished when this record was written. What
they had shown by 15:17:

- The ECO setup round met DRT-1231 on the same pin, unrouted its net
  and routed again (``Detailed route again with 1 more nets
  unrouted.``); its end was not seen.
- The final target check of the frozen database failed on the outline,
  and passed every other item (56,869 placed cells against at most
  59,000, 31 shift hold buffers against at most 600, SLVT share 0.8%)::

      FAIL  die outline        249.264 x 157.680 um, 39303.9 um2 (frozen 248.940 x 157.680 um)

  The floorplan script still sizes the core from the synthesized
  netlist's cell area, so the 142 added cells widened the die by one
  site column pair. The same die area exceeds sign-off's goal of at most
  39,253 um2, so sign-off of this database cannot pass. The outline has
  to be set to the frozen 248.940 x 157.680 um and the layout built
  again.
- Sign-off's electrical check failed at SS in both modes, on 11 scan
  enable pins of ``g_engine[2]`` configuration flip-flops::

      fail slew/func/SS: 11 pins over; worst g_engine[2].u_engine.u_config.cfg[246]$_DFF_P_/SE 0.3222 ns (at most 0.32)

  Its cause was not read.
- Lock, placement, size, structure, grid, design, LVS, equivalence,
  crossings, parasitics, corners and slack (42 of 42 items) passed.

This run gives no sign-off verdict, and the mended RTL is not signed
off.
