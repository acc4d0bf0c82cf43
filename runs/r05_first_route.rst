====================================
r05: first global and detailed route
====================================

The RTL of commit 976601c was taken through the new clock tree, global
route and detailed route stages. The run decided three changes to the
flow before the full pass of r06, and served to try the detailed route
and the stages after it.

Unbuffered test enable
======================

The first global route of this RTL had no overflow, but its electrical
report listed 7,384 slew violations, 7,358 of them on scan flip-flop SE
pins::

    g_engine[4].u_engine.u_config.cfg[186]$_DFF_P_/SE  320.00 155848.81 -155528.81 (VIOLATED)

``scan_en`` reached all 7,315 SE pins and the clock gates through one
input buffer. The constraints hold ``scan_en`` and ``test_mode`` by case
analysis in both modes, and the resizer leaves a constant net alone, so
no repair had ever buffered it. The flow now reads the constraints with
the test pins free (``unset_case_analysis``), which lets the resizer
buffer them and times the shift paths for hold. ``test_mode`` took the
40% input budget of the scan ports, so that it is not an unconstrained
input in the flow. After the change placement inserted 1,417 buffers in
377 nets, and the global route of r06 reported no electrical violation.

Fill and router options
=======================

``filler_placement`` stopped with ``[ERROR DPL-0050] No fillers found
for RVTN``, because the rows hold LVT and RVT cells and only LVT fill was
named. Fill is now listed in every threshold flavour. ``detailed_route``
then stopped with ``[ERROR DRT-0509] -bottom_routing_layer is
deprecated``, and the layer range is now taken from
``set_routing_layers`` alone.

Congestion
==========

The project's congestion report on this global route measured the north
corners, where design review R11 found a channel at 81 to 83% of its
tracks::

    region               size (um)          track use per layer (%)
                                                M2    M3    M4    M5    M6    M7
    north-west corner    86.8 x 47.0           2.3   2.8   4.9   3.1  18.6   0.8
    west pair channel    20.3 x 47.0           9.7  11.2  20.5  11.1  23.3   2.5
    north-east corner    86.7 x 47.0           1.4   2.0   3.5   2.6  19.8   0.8
    east pair channel    19.9 x 47.0           5.5   8.1  13.6  10.2  28.3   2.8
    CONGESTION PASS: every north corner layer below 70.0%

The detailed route of this database ended with 0 violations after seven
iterations (26,082, 3,984, 3,100, 57, 4, 4 and 0) on 8 threads, and the
routed database served for the ECO trial of r06.
