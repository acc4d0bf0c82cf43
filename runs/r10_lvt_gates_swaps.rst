=============================================
r10: LVT clock gates and threshold swaps
=============================================

Commit 46fe007 from a clean build folder: the LVT clock gates and the
move of far registers in the tree stage (r09, trials), and the threshold
swap stages after the detailed route. Run by ``make route`` and then
``make -k signoff``. The sign-off run was stopped after its layout checks
had failed, because the cause lay in the new stage.

Clock tree
==========

The tree stage reported::

    43 clock gates are ICGx2_ASAP7_75t_L.
    Register u_scenario.store_ce\[0\]$_SDFF_PP0_ moved from clknet_leaf_29_clk_regs
      to clknet_leaf_27_clk_regs, 44.0 um from its leaf, before 48.9 um.
    5 registers moved to a nearer leaf.

The clock tree report on the extracted final database read at SS::

    clk        6924     263.4     329.1      65.7  350/80  u_scenario.store_ce[1]$_SDFF_PP0_/CLK
    clk_reg     412     249.4     321.7      72.3  420/80  u_regs.ar_address[3]$_DFFE_PP_/CLK

========================== ========== ==========
Quantity at SS             r09        r10
========================== ========== ==========
``clk`` insertion          361.5 ps   329.1 ps
``clk`` skew               80.0 ps    65.7 ps
``clk_reg`` insertion      322.4 ps   321.7 ps
Placed cells               63,497     62,425
========================== ========== ==========

Threshold swaps
===============

The setup round at SS found 49 endpoints short of 35 ps and swapped 247
cells (0.4% of the cells) to SLVT. The worst slack went from +0.3 ps to
+19.5 ps, where the three AXI ready outputs were left, with every cell of
their paths swapped. The hold round at FF found one endpoint under its
2 ps margin with no swapped cell on it, at +1.2 ps. Sign-off's slack
check passed in both modes at every corner.

Failure
=======

Two layout checks failed::

    FAIL  lvs          6 of 7 items passed, 216 s
            fail gds/wires: 9 wires, vias or pins of the database are missing
            from the GDS: on M2 at 56.994 46.323 um, ...
    FAIL  routing      5 of 21 items passed, 1648 s
            fail rules/Corner_Spacing/M3: 6325 in build/signoff/routing/violations.txt

The routing check listed 34,687 markers, 21,778 of them minimum area on
M2, where the router had reported none. The swap stage had run the
extraction in its own session and then saved that database. The
extraction rewrites the wires that it reads: on the routed database of
r11, written out before and after ``extract_parasitics``, the router's
patch rectangles fell from 110,680 to 469, and the GDS step warned of
joined paths on M2. The routed database is now extracted by a session
that writes only the SPEF, which both swap rounds read (r11).

Not run
=======

drc, gatesim, mutants, faults and the project's own checks did not run on
this database, and the ECO margin was not measured on it.
