=========================================
r22: slew round on the routed database
=========================================

The flow of r21 with the slew round of the implementation plan (section
Timing closure, Slew round) as a stage of its own after the detailed
route, restarted from the routed database of r21 (stage scripts of
commit fc543b5, size report of commit 515c8f3). Every stage before the
slew round is that of r21; the stages after it were run again.

The round read the extracted wires of r21's routed database at SS and
found two load pins over 288 ps, 90% of the 320 ps limit, both on the
one net of the long shift hop from
``g_engine[5].u_engine.u_config.cfg[341]`` to
``g_engine[1].u_engine.u_config.cfg[509]``::

    net _007255_: place6182/A 308.7, g_engine[1].u_engine.u_config.cfg[509]$_DFF_P_/SI 335.7
      slew_buffer10161 at (153.60, 90.31) um for g_engine[1].u_engine.u_config.cfg[509]$_DFF_P_/SI,
      farthest load 103.9 um from the driver

The round added that buffer and rerouted two nets; the detailed router
began with 23 violations and ended with none after its second pass. The
stage took 21 minutes, most of them in the router's set-up.

On the extracted final database, with the project's single-corner
timing script and a slew count over every input pin:

======================================= =====================
Figure                                  r22
======================================= =====================
Setup WNS at SS, functional mode        +38.1 ps, TNS 0
Hold WNS at FF, functional mode         +4.9 ps
Hold WNS at FF, shift mode              +4.9 ps
Input pins over 300 ps, SS / TT / FF    0 / 0 / 0
Input pins over 256 ps, SS / TT / FF    167 / 6 / 8
Cells moved to SLVT by the swaps        358 (0.6%)
Placed standard cells                   56,322
======================================= =====================

Scan shift passed (305 clock branch changes and 504 leaf changes in
7,308 hops), as did the final targets and the floorplan and scan
targets. The size report first failed its assignment check, since it
did not know the name of the new buffer; with the slew buffers counted
among the repair buffers (commit 515c8f3) it passed, with 56,322 cells
and 24 shift hold buffers. Sign-off of the frozen database, run while the release run r23 was
in its first stages (without ``--release``, and with the hand-off views
of r21, whose ports are the same), ended with::

    SIGNOFF PASS tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with 89.58 mW of workload power, 7,553.1 um2 of cell area, setup
+38.1 ps at SS and hold +4.9 ps at FF, and 74,568 stock-class DRC
markers. Its record check compared the figures with those of r21. The
clock tree report and the ECO margin script were not run again on r22.

The kit update ECO of r21 (464 cells added, 231 removed, 2 resized,
1,197 nets rerouted in the setup round, and one added and two nets
rerouted in the hold round) was signed off on its own database with
``--record``::

    SIGNOFF PASS tae_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +37.6 ps at SS, hold +5.4 ps at FF, 89.87 mW and 7,552.0 um2.
Its figures are the ``tae_eco`` rows of ``runs/signoff.csv`` that the
release run compared against.
