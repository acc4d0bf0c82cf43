================================
Trumpeter-TAE integration notes
================================

.. sectnum::

Trumpeter-TAE is delivered as one hard block, ``tae``, placed once per
mesh quadrant beside the quadrant's probe mux. The hand-off views are the
GDS, the LEF abstract, the Liberty timing models, the netlists, the SPEF
and the SDC of each mode, all built by ``make views`` from this
repository (section Hand-off views). Port behaviour is specified in the
interface specification.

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

The tree of release run r28 reaches its sinks at the times below,
measured from the ``clk`` pin by the project's clock tree report over
every register and macro clock pin, on the extracted final database
(frozen) and on the ECO database with the kit update's extraction rules
(ECO). The early group is the two registers that drive the AXI ready
gates' reset and ``s_axi_phase``, which are clocked about 70 ps ahead
of the mean by design and are left out of the skew.

=========== ========= ====== ============== ============== ========== ==============
Clock       Database  Corner Earliest (ps)  Latest (ps)    Skew (ps)  Early group
=========== ========= ====== ============== ============== ========== ==============
``clk``     frozen    SS     262.1          320.8          58.7       211.0 ps
``clk_reg`` frozen    SS     264.8          296.7          31.9
``clk``     frozen    TT     191.5          237.5          46.0       153.9 ps
``clk``     frozen    FF     152.7          192.1          39.4       122.6 ps
``clk``     ECO       SS     268.2          329.7          61.5
``clk_reg`` ECO       SS     270.4          302.9          32.5
``clk``     ECO       TT     195.8          243.9          48.1
``clk``     ECO       FF     156.1          197.1          41.0
=========== ========= ====== ============== ============== ========== ==============

A neighbour that balances its own tree against the block takes the
latest arrival at the corner it times. The earliest ``clk`` sinks at SS
are macro clock pins. The earliest ``clk_reg`` sinks are registers of
the AXI register slave, and the latest are the event FIFO read clock
pins.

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

Hand-off views
==============

The views are built from the database that they describe and are not
committed. ``make views_frozen`` builds them from the final database and
``make views_eco`` from the ECO database, each into ``build/views/NAME``
(``frozen`` or ``eco``), and ``make views`` builds both. The databases
are taken as they stand, so the flow (``make final``) and the ECO must
have run first. The ECO set is extracted with the updated kit's
extraction rules and layer settings, which the ECO set-up derives into
``build/kit``. A set holds the files below.

======================== ==================================================== ==========================
File                     Content                                              Written by
======================== ==================================================== ==========================
``tae.gds``              layout, a copy of the database's GDS                 the flow or the ECO
``tae.lef``              abstract: outline, signal pins on M4 and M5, supply  ``write_abstract_lef``
                         pins on the M9 straps, every layer obstructed over
                         the whole block
``tae.v``                logical netlist, a copy of the database's netlist,   the flow or the ECO
                         without supplies, taps, fill and decap
``tae_physical.v``       netlist with the supply ports and every cell, for    ``write_verilog``
                         layout versus schematic
``tae_SS.spef``,         parasitics of each corner                            ``extract_parasitics``
``tae_TT.spef``,
``tae_FF.spef``
``tae_SS.lib``,          Liberty timing model of each corner                  ``write_timing_model``
``tae_TT.lib``,
``tae_FF.lib``
``tae_func.sdc``,        block constraints of each mode                       ``write_sdc``
``tae_shift.sdc``
``probe_pins.txt``       south edge pin order of the database                 the pin order check
======================== ==================================================== ==========================

The models and parasitics are given at the three kit corners below.

====== ======= =========== =============================================
Corner Supply  Temperature Use
====== ======= =========== =============================================
SS     0.63 V  100 C       setup, port budgets, insertion limits
TT     0.70 V  25 C        typical figures
FF     0.77 V  0 C         hold
====== ======= =========== =============================================

Every SPEF, model and SDC is written by an openroad session of its own
with one corner loaded, and ``make -j`` runs them side by side. With
several corners in one session the fast model takes the slow
clock-to-output delays, which would hide hold misses at the top. The
extraction rewrites the wires of the database that it runs on, so its
session writes the SPEF and nothing else.

Liberty models
==============

Each model describes the block at its pins, as ``write_timing_model``
measures it on the extracted database at one corner, with the clock
propagated through the block's tree. Every timed input has a setup and a
hold arc against the rising edge of ``clk``, and every timed output a
clock-to-output arc as a table over its load. The models are written
from constraints of their own, which hold the block's clock, the
functional case analysis and the reset exceptions, without port delays,
loads, derates or a driving cell. The points below follow from that.

* The arcs hold no on-chip variation derate and no clock uncertainty, so
  the top applies its own to them once.
* A driving cell on ``clk`` would be counted into every arc. The arcs are
  taken at an ideal transition on the block's pins, and the top's own
  delay calculation adds its driver at the pin capacitance that the
  models give.
* ``clk_reg`` is made inside the block, where no model arc can start, so
  the AXI4-Lite ports are modelled against ``clk`` through the register
  clock gate. The three ready outputs, which a core reset changes on any
  core edge, and ``s_axi_phase`` are one-cycle paths of ``clk`` with the
  890 ps budget. The top times the other AXI4-Lite ports as two-cycle
  paths of ``clk`` (setup multicycle 2, hold multicycle 1), aligned to
  ``s_axi_phase`` as given in section Register clock alignment.
* ``rst_n`` and ``reg_rst_n`` are asynchronous and synchronized inside,
  so they have no arc. ``test_mode`` and ``scan_en`` are held constant
  and have no arc either, and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``
  are tied low.
* One set of models serves both modes. Models taken with the test pins
  held for shift mode differed from the functional ones by less than
  0.001 ps on every arc.
* The supply pins are given as ``pg_pin`` groups at the corner's voltage.

``clk`` carries the tree's network latency as a minimum and a maximum
clock tree path. The minimum is the early group of section Clock and
resets and the maximum the latest ``clk`` register. The clock tree
report reads later arrivals, because it adds the BUFx4 driver and the 5%
late derate of the block's constraints, as the table below shows for the
latest ``clk`` register of the frozen database of run r12 at SS.

=============================================== ===========
Latency of the latest ``clk`` register at SS    Value
=============================================== ===========
Model, maximum clock tree path                  266.6 ps
With the BUFx4 driver and 10 fF on ``clk``      320.9 ps
With the 5% late derate too (clock tree report) 336.9 ps
=============================================== ===========

Figures that rest on typical-only models
----------------------------------------

The SRAM macros (``fakeram_256x64``, ``fakeram7_64x256`` and
``fakeregfile_128x64``) have a typical Liberty view only, which the flow,
sign-off and the views read at every corner, with a 10% derate on the
macros' delays in the block's own timing. The figures below therefore
rest on that typical view and are estimates.

=========================================== ================================================
Figure                                      Part that rests on the typical macro view
=========================================== ================================================
Setup and hold slack of the block, r16      paths that start or end at a macro, at SS and FF
Clock arrival at the macro clock pins, r16  the macro clock pin capacitance at SS and FF,
                                            which sets the earliest ``clk`` sink (251.8 ps
                                            at SS)
Power at the workload, r16                  77.3 mW of the 89.8 mW, spent in the macros
=========================================== ================================================

The Liberty models rest on the kit's cell views alone. No port path
starts or ends at a macro, and the earliest and latest sinks of their
clock tree paths are registers.

Constraints and parasitics
==========================

The SDC of each mode is the block's own constraints, read on the
extracted database at SS and written back by ``write_sdc``. The clocks
are propagated, and each port delay names its reference register, the
one nearest the mean clock arrival at SS, so the file needs none of the
procedures that the source constraints call. Times are in ps and
capacitances in fF, as the first line states. The files serve the
block's own timing, for example a flat run of the top with the block's
netlist and SPEF. A top that reads the Liberty models needs only its own
constraints.

On the frozen database the written files give the worst slacks of the
source constraints at SS in both modes. At FF they give the same worst
hold slack and a worst setup slack 3.8 ps wider, since their reference
registers are those nearest the mean at SS.

The kit has one set of extraction rules, so the three SPEF files of a
set hold the same parasitics, and those of the frozen set equal the
flow's own extraction. They are written one per corner so that each
model reads the parasitics of its own session's corner.

Checks
======

``make views_NAME`` ends with two checks, which fail the build on a
difference.

=================== ==================================================== ===========================
Check               Compares                                             Verdict line
=================== ==================================================== ===========================
Pin order           the south edge pins of the database, west to east,   ``PROBE PIN ORDER PASS``
                    with ``flow/probe_pins.txt``, the order that the
                    probe mux follows
Ports               the pins of the LEF (direction, use and shapes), the ``VIEWS PORTS PASS``
                    ports of every Liberty model and of both netlists
                    (direction and bus range) and the supply pins, with
                    the ports of the database
=================== ==================================================== ===========================

The port check is run on its own by ``scripts/views/check_ports.sh
DATABASE VIEWS``. Its fault case, run by sign-off in a copy of the
project, drops ``probe_valid`` from the frozen LEF and must fail::

    tclsh tests/cases/views_dropped_port.tcl
    scripts/views/check_ports.sh build/flow/6_final.odb build/views/frozen
