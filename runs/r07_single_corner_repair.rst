=============================
r07: single-corner repair
=============================

The global route of r06 was repaired with one corner loaded, hold at FF
and then setup at SS (``repair_corner.tcl``), then routed, finished and
signed off again with the scripts of commit dace17d.

On global-route parasitics the hold round found 169 endpoints and
inserted 169 buffers (-5.5 to +5.1 ps at FF). The setup round, with a
30 ps margin, worked 59 endpoints with 27 buffers and 25 resized cells.
The three AXI ready outputs read -32.0 ps on those parasitics and did
not move, but passed after extraction (+0.3 to +5.2 ps in r06). The
detailed route ended with 0 violations.

========================== ============= =============
Sign-off figure            r06           r07
========================== ============= =============
Setup WNS at SS            -9.4 ps       +0.6 ps
Setup TNS at SS            -61.8 ps      0
Hold WNS at FF             -7.0 ps (6)   -3.8 ps (1)
Hold WNS at TT             +2.0 ps       +1.8 ps
Placed cells               63,467        63,663
Power                      89.8 mW       89.8 mW
``clk`` insertion at SS    361.4 ps      360.3 ps
``clk`` skew at SS         80.3 ps       78.8 ps
DRC markers (V6.S.1-2-3)   16            16
========================== ============= =============

The verdict was SIGNOFF FAIL, with 27 checks passed and two failed:
drc, as in r06, and slack on one endpoint::

    fail hold/func/FF: -0.003801 ns (at least 0),
      g_engine[4].u_engine.u_config.cfg[449]$_DFF_P_/QN to
      g_engine[4].u_engine.u_config.cfg[160]$_DFF_P_/SI

The setup round had put a buffer (``rebuffer17550``) after that
register's output, which also feeds the next flip-flop of its scan chain,
and made the shift path 4 ps too fast. A second hold round after the
setup round followed (r08).

This run wrote the first ``runs/signoff.csv``.
