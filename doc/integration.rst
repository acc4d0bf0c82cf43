================================
Trumpeter-TAE integration notes
================================

.. sectnum::

Trumpeter-TAE is delivered as one hard block, ``tae``, placed once per
mesh quadrant beside the quadrant's probe mux. The hand-off views are the
GDS, the LEF abstract, the Liberty timing views, the netlist, the SPEF and
the SDC of each mode, all built by ``make`` from this repository. Port
behaviour is specified in the interface specification.

Pin sides
=========

The pins are placed on the sides below. Signal pins are on M4 and M5, and
the block's supply pins are its M9 straps.

============= =====================================================================
Side          Pins
============= =====================================================================
south         ``probe_data``, ``probe_valid``, ``probe_time``
north         ``xtrig_in``, ``xtrig_out``, ``s_axi_*``, ``clk`` (centre), ``rst_n``,
              ``reg_rst_n``
west and east ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
============= =====================================================================

The south edge carries its pins in a fixed order, which the probe mux must
follow. From the west end it holds ``probe_data[0]`` to ``probe_data[127]``,
then ``probe_valid`` and ``probe_time[0]`` to ``probe_time[47]`` in the
middle, then ``probe_data[128]`` to ``probe_data[255]``. The file
``flow/probe_pins.txt`` gives this order, and the pin placement reads it.

Clock and resets
================

``clk`` must be a 900 MHz clock from the quadrant's tree. The block's own
insertion delay is at most 350 ps on ``clk`` and 420 ps on ``clk_reg``,
with at most 80 ps of skew, so that it balances with the probe mux and the
cross-trigger neighbours. The port budgets below count from the mean clock
arrival at the block's registers.

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is
synchronized inside the block. They can be asserted and released in any
order, and either can be held alone while the other domain runs.

Register clock alignment
========================

The AXI4-Lite master must run on ``clk_reg``, which the block makes by
dividing ``clk`` by two. Its phase is not fixed after a reset. The master
is clocked by the rising edges of ``clk`` that follow a core cycle in
which ``s_axi_phase`` is high. A master that derives its clock from its own
divider must align it to ``s_axi_phase`` after every reset of either
domain.

Port budgets
============

The external delays below are what the block's timing assumes, against the
mean clock arrival at its registers, at the SS corner.

================================ ========= ============ =============
Group                            Clock     Input delay  Output delay
================================ ========= ============ =============
``probe_*``                      ``clk``   500 ps
``xtrig_*``                      ``clk``   580 ps       580 ps
``s_axi_*``                      clk_reg   890 ps       890 ps
``s_axi_phase``                  ``clk``                890 ps
``test_mode``, ``scan_en``,      ``clk``   444 ps       444 ps
``scan_in``, ``scan_out``
================================ ========= ============ =============

The test ports are held in functional mode and timed against the 10 ns
shift clock in shift mode, with 4.0 ns each way.

Cross-trigger neighbours
========================

``xtrig_out`` is registered and high for one core cycle for each sample
that drives it. ``xtrig_in`` is sampled on every core edge. A neighbour's
pulse is held until an evaluated sample has seen it, so the two
quadrants' ``probe_valid`` bits need not be related.
