=====================================
r20: hold margin of 10 ps, slew misses
=====================================

The flow of r19 with the hold rounds at global route at a 10 ps
margin, restarted from the stitched tree database of r18 with each leaf
entered at its earliest flip-flop (no crossing later by over 3 ps,
37.2 mm between flip-flops). It went to the final database.

Hold
====

The first round at FF put in 996 buffers and the second 3::

    [INFO RSZ-0046] Found 1203 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 996 hold buffers.
    worst slack min 7.5
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    worst slack min 10.0

On the routed, extracted database at FF alone the worst hold path kept
5.2 ps, against -0.3 ps in r19::

    g_predicate[7].u_predicate.field_q[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  187.6  192.8    5.2 (MET)

The threshold swaps took setup at SS from -1.8 ps to +38.1 ps with 361
cells. The final database holds 56,204 standard cells, among them 998
hold buffers (40 at macro inputs, 24 on shift paths, 319 at input ports
and 615 on other paths).

Slew
====

The final report showed 14 pins over the 320 ps slew limit at SS, by
up to 7.1 ps, and r19 had shown the same on other pins by up to
27.9 ps::

    g_engine[4].u_engine.u_config.cfg[453]$_DFF_P_/SI  320.00  327.06   -7.06 (VIOLATED)
    _087560_/A                            320.00  326.33   -6.33 (VIOLATED)

In r19 the worst was the shift input of
``g_engine[4].u_engine.u_config.cfg[520]``, driven by the QN of a
configuration flip-flop of engine 1 over a net of 101 by 7 um with six
loads, a hop between leaves of the chains by leaf. Others were
functional nets of 64 um behind an INVx1. The electrical repair after
the global route had passed them on the global route estimate, which
gives less slew than the routed wires. The setup round at SS now starts
with an electrical repair at a 20% slew and capacitance margin (r21).
The kit update ECO of r19, whose own electrical repair inserted 24
buffers in 14 nets, still ended with these pins over the limit at the
raised capacitance, by up to 58 ps.
