===============================================
r19: hold at FF alone, with the kit's delay cells
===============================================

The tree database of r18 (chains by leaf, one window) was repaired
again. The tree and global route stages repaired setup only, and hold
was left to the rounds at FF alone after the global route, at their
5 ps margin of release 1.0, with HB1xp67 to HB4xp67 allowed and a
budget of 8% of the instances. The run went to the final database
without GDS.

At global route
===============

The first hold round found 1,009 endpoints and put in 854 buffers, all
HB4xp67 in RVT::

    [INFO RSZ-0046] Found 1009 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 854 hold buffers.
    worst slack min 4.2

The hold report on the global route database before that round, FF
alone, margin 5 ps:

========= ========== ============ =========== =========
Class     Endpoints  Capture late Clock to QN Shortfall
========= ========== ============ =========== =========
shift     23         28.7 ps      34.0 ps     3.8 ps
macro     500        30.6 ps      35.2 ps     14.9 ps
port      309        22.6 ps      input port  14.4 ps
register  139        39.9 ps      31.9 ps     5.2 ps
========= ========== ============ =========== =========

A buffer ahead of several macro pins that also feeds a register counts
in the size report as a buffer of the other paths, so the macro class
of the report below is small.

Final database
==============

============================ ============= ==========
Quantity                     r17 (1.0)     r19
============================ ============= ==========
Hold buffers, shift paths    3,881         23
Hold buffers, other paths    1,912         512
Hold buffers, input ports    869           311
Hold buffers, macro inputs   310           9
Standard cells               62,048        56,048
Setup at SS after the swaps  not routed    +43.6 ps
Hold at FF, routed           not routed    -0.3 ps
============================ ============= ==========

The figures of r17 are from its first hold round at global route. The
routed database missed hold by 0.3 ps at
``u_history.g_bank[1].g_slice[3].u_sram.u_macro/wd_in[41]``, which had
5.1 ps at global route, and four more macro data inputs and a shift
input kept under 3 ps::

    u_history.g_bank[1].g_slice[3].u_sram.u_macro/wd_in[41] (fakeram_256x64)  212.3  212.0   -0.3 (VIOLATED)
    u_scenario.g_store[3].u_store.u_macro/addr_in[3] (fakeram7_64x256)  208.7  209.5    0.8 (MET)
    g_engine[2].u_engine.u_config.cfg[134]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  178.5  180.9    2.4 (MET)

Release 1.0 kept its hold after routing because the rounds with both
corners and 12 ps had repaired far past the 5 ps of the later rounds.
On the database after the last hold round at global route, 64
endpoints lay under 8 ps and 140 under 10 ps. The hold rounds at global
route now take a 10 ps margin (r20).
