=======================
r18: chains by leaf net
=======================

The tree database of r17 was stitched again by clock leaf with the new
stage ``flow/scripts/scan_order.tcl`` and taken through the repair of
release 1.0 to the last hold round at global route. The placement and
the tree are those of r17.

Order of the leaves
===================

The stage was first tried with the leaves of each chain cut into
windows from west to east, each window taking its leaves in falling
order of arrival. Every window boundary then hops from the earliest
leaf of one window to the latest of the next:

======================== ========== ========== ========== ==========
Chains                   By         By leaf,   By leaf,   By leaf,
                         position   8 windows  4 windows  1 window
======================== ========== ========== ========== ==========
Leaf crossings           4,485      504        504        504
Later by over 3 ps       1,302      56         24         1
Wire between flip-flops  16.4 mm    20.6 mm    22.9 mm    34.0 mm
======================== ========== ========== ========== ==========

The single window leaves one crossing, at 3.6 ps, where a leaf walked
by nearest neighbour ended on its earliest flip-flop. Each leaf is now
entered at its earliest flip-flop, which left no crossing over 3 ps
(worst 1.2 ps) for 37.2 mm of wire in the later runs. The placed wire
length of the block is about 556 mm (r16).

Hold before repair
==================

The hold report on the stitched tree database, FF alone, placement
estimate, counted the shift endpoints under 5 ps::

    shift          1187  (by position)
    shift             6  (by leaf, one window)
    shift            31  (by leaf, four windows)

Result
======

With the repair of release 1.0 unchanged (both corners and 12 ps at the
tree and at global route, then the rounds at FF alone), the shift
buffers fell from 3,881 to 186 and the standard cells from 62,048 to
58,172::

    Hold buffers, macro inputs        331         24.1    0.6%          0
    Hold buffers, shift paths         186         13.6    0.3%          0
    Hold buffers, input ports         867         63.2    1.5%          0
    Hold buffers, other paths        1599        116.6    2.7%          0
    Standard cells                  58172       7652.4  100.0%       7320

Setup after the round at SS was +29.0 ps (r17: +30.2 ps) and hold
+12.1 ps at global route. The run was stopped there, since r19 changes
the repair as well.
