====================================
Trumpeter-TAE implementation plan
====================================

.. sectnum::

Trumpeter-TAE is the temporal assertion engine of the debug fabric. Four
copies are placed, one per mesh quadrant, each beside its quadrant's probe
mux. The block is implemented flat as the level ``tae`` on ASAP7 at
900 MHz, with 14 SRAM macros and about 50,000 placed standard cells. What
is seen at its ports and registers is specified in the interface
specification, which this plan does not repeat.

Configuration
=============

The engine count is the parameter ``N_ENGINES`` of ``tae``, from 6 to 12.
The delivered value is 6, the count whose placed design comes nearest
50,000 standard cells. The scenario image holds every count in that
range.

The count was chosen from trial syntheses of the full RTL with the flow's
synthesis settings. Placement adds scan replacement (no new cells), the
hold buffers on the 1,936 macro inputs, the clock tree and the repair
buffers, estimated at 15,000 cells in the architecture. The synthesized
counts below are the ORFS synthesis results of the first full RTL.

========= ================= =========================
Engines   Synthesized cells Placed cells, estimate
========= ================= =========================
6         54,800            about 70,000
8         64,420            about 79,000
12        84,429            about 99,000
========= ================= =========================

An engine came to about 5,200 cells and a predicate to about 1,180,
against 2,100 and 880 in the architecture's estimate. The 32 jump
selectors of 32 to 1 in each engine take about 2,250 cells and the 32
predicate selectors of 16 to 1 about 1,100, which the state rules fix.
Every count in the range is above 50,000 placed cells, so the smallest
accepted count is delivered. The placed estimates above counted the
flow's cells on top of synthesis buffers that placement removes, and
section Size gives the measured size and the corrected plan.

Clocks and resets
=================

The core clock ``clk`` enters at the north edge centre. The register clock
``clk_reg`` is the output of the clock gate ``u_clock_reset.u_reg_gate``
(``tae_clock_gate`` around ``ICGx1_ASAP7_75t_R``), whose enable is the
divider register ``div_q``. ``div_q`` toggles on every core edge, so the
gate passes every second pulse of ``clk``. The constraints define
``clk_reg`` as a clock generated on the gate output with edges 1, 2 and 5
of ``clk``. Both clocks come from one tree and are timed as synchronous.
Every register is clocked on the rising edge.

``s_axi_phase`` is driven by a copy of ``div_q``, which is high in each
core cycle that ends with a rising edge of ``clk_reg``. The copy is kept
apart from ``div_q`` and placed by the north pins, because the 890 ps
output budget leaves only 221 ps of the core period for the path. The AXI
ready outputs are gated by a copy of the core reset kept apart in the same
way. The divider is forced to 0
while the core reset copy and the register reset copy are both asserted,
which stops ``clk_reg`` only when both domains are held in reset.

While ``clk_reg`` is stopped, the command registers of ``tae_regs``
(``load_cmd``, ``commit_cmd``, ``unfreeze``, ``hist_rd_req``) cannot be
cleared and keep any value, at power-up a random one. A core register
``command_hold`` is set while both resets are asserted and cleared on
the first register edge after that, at which the register reset clears
the command registers. The four commands enter the core gated by it, so
the core cannot take a stale command when it leaves reset before the
register domain has seen an edge.

Reset structure
---------------

Each domain's reset pin passes a ``tae_reset_sync``: two flip-flops with an
asynchronous clear (``DFFASRHQNx1``), clocked by the domain's clock, and a
multiplexer that passes the pin itself when ``test_mode`` is 1. These are
the only registers with an asynchronous reset, because no ASAP7 scan
flip-flop has one. One more register in the domain's clock turns the
synchronizer output into the active-high reset copy (``core_rst`` and
``reg_rst``) that every other register uses as a synchronous reset. Outputs
that offer or complete a transfer are ANDed with the inverted reset copy,
so they fall on the first edge of a reset, before the registers behind
them are cleared.

================ ========= ===============================================
Reset copy       Clock     Used by
================ ========= ===============================================
``core_rst``     ``clk``   every core unit, ``xtrig_out``, the register
                           slave's commit and history-read logic
``core_rst_axi`` ``clk``   the three AXI ready gates alone
``reg_rst``      clk_reg   ``tae_regs``, the FIFO read side, the divider
================ ========= ===============================================

Register-domain signals cross to the core as pulses one register cycle
long. A core unit takes such a pulse on the first core edge after the
register edge that raised it, which is the edge at which ``div_q`` is 0.
Core signals cross to the register domain as pulses that the core raises
for exactly one core cycle with ``div_q`` high, so the next register edge
samples each pulse once. Levels (status, pointers, resets) cross directly.
Every one of these paths is timed as a single-cycle path between
synchronous clocks, and no multicycle path or toggle handshake is used,
so a reset of one side cannot replay or invent a command.

Pipeline
========

The pipeline below takes the probe word from its pins to the
cross-trigger pins in five core cycles. Stage Sn registers on edge En-1
counted from the capture edge E0.

======== ===== ============================================= ==========================================
Stage    Edge  Registers                                     Logic before the edge
======== ===== ============================================= ==========================================
S1       E0    probe word, valid, timestamp, ``xtrig_in``    input buffer only
S2       E1    16 masked 32-bit fields, history write copy   byte field select (29 to 1), mask
S3       E2    16 predicate bits in each engine              equality or range compare, invert
S4       E3    32 state bits, counters and flags per engine  predicate select, incoming-edge OR
S5       E4    ``xtrig_out``, event record                   accept and fail, trigger matrix OR
======== ===== ============================================= ==========================================

The predicate vector fans out to every state of every engine, so S3 is
registered inside each engine, 16 bits per copy, and placed there. The
history macros pull the probe word toward the south corners, so the
history takes its own S2 copy of the word, placed beside its macros, and
the S1 register drives only the field selects and that copy. Synthesis
keeps the replicated registers apart with a keep attribute.

One cycle after S5, the registered trigger channels decide a history
freeze and an event load, and the record is written into the FIFO with its
freeze flag.

The valid bits of S1 to S4 are cleared by the core reset. The data
registers have no reset.

Units
=====

Each unit below is one module in one file under ``rtl/``. Memories, clock
gates and synchronizers sit behind the wrappers ``tae_sram_256x64``,
``tae_sram_64x256``, ``tae_regfile_128x64``, ``tae_clock_gate`` and
``tae_reset_sync``. Shared image offsets are in the package ``tae_pkg``.

====================== ======== ===================================================
Module                 Count    Function
====================== ======== ===================================================
``tae``                1        top, wiring only
``tae_clock_reset``    1        divider, register clock gate, reset synchronizers
``tae_capture``        1        S1 registers, valid and timestamp pipeline
``tae_predicate``      16       field select, mask, compare
``tae_engine``         N        S3 copy, 32-state automaton, 2 counters
``tae_trigger``        1        ``xtrig_in`` capture and hold, trigger matrix
``tae_history``        1        write copy, indices, freeze, read port
``tae_scenario``       1        scenario store, load sequencer, commit
``tae_event_fifo``     1        record assembly, FIFO pointers, drop count
``tae_regs``           1        AXI4-Lite slave and register map
``tae_config``         per unit configuration bits of one image range
====================== ======== ===================================================

Unit interfaces
---------------

The signals between units are listed below. Signals named ``sN_*`` are
registered at stage Sn and hold the sample of that stage. "Register
pulse" means one register cycle long, and "core pulse" means one core
cycle long with ``div_q`` high.

======================= =========== ======== ============================================================
Signal                  From        Width    Meaning
======================= =========== ======== ============================================================
``core_rst``            clock_reset 1        core reset copy
``reg_rst``             clock_reset 1        register reset copy (``clk_reg``)
``phase``               clock_reset 1        ``div_q``
``clk_reg``             clock_reset 1        register clock
``s1_data``             capture     256      S1 probe word
``s1_valid``            capture     1        S1 sample (``probe_valid``)
``s1_eval``             capture     1        S1 sample valid for evaluation
``s2_eval``             capture     1        S2 copy of ``s1_eval``
``s4_time``             capture     48       timestamp of the sample in S4
``s1_xtrig``            trigger     8        held cross-trigger vector seen by the S1 sample
``chan_q``              trigger     8        S5 trigger channels, ``xtrig_out`` before its reset gate
``hit[p]``              predicate   1        compare result of the S2 field, unregistered
``accept[e]``           engine      1        engine accepts on the S4 sample, from S4 registers
``fail[e]``             engine      1        engine fails on the S4 sample, from S4 registers
``contrib[e]``          engine      8        accept mask when accepting OR fail mask when failing
``s4_index``            history     9        history index of the sample in S4
``freeze_start``        history     1        the S5 sample starts a freeze (combinational from ``chan_q``)
``wr_index``            history     9        next write index
``freeze_index``        history     9        index of the freezing sample
``freezing``            history     1        a freeze is counting its last samples
``frozen``              history     1        the history is frozen
``hist_rd_data``        history     32       data of the last history read
``hist_rd_done``        history     1        core pulse: ``hist_rd_data`` is ready
``load_data``           scenario    1024     the four scenario macro outputs, macro m at 256m
``load_en``             scenario    8        slice enables of the configuration clock gates
``loading``             scenario    1        a load holds the engines
``load_end``            scenario    1        high in the cycle that ends with edge Ls+9
``load_mark``           scenario    1        high in the cycle that ends with edge Ls+2
``scenario``            scenario    3        scenario of the last load started
``load_pending``        scenario    1        a load is pending
``armed``               scenario    1        the engines are armed
``evt_enabled``         scenario    1        event loads are enabled
``commit_waiting``      scenario    1        a commit waits
``commit_done``         scenario    1        core pulse: the commit row is written
``fifo_rdata``          event_fifo  128      front record, after a register edge with ``fifo_rd_en``
``fifo_empty``          event_fifo  1        the FIFO is empty
``fifo_count``          event_fifo  8        occupancy, 0 to 128
``load_cmd``            regs        1        register pulse: load ``load_cmd_scenario``
``load_cmd_scenario``   regs        3
``commit_cmd``          regs        1        register pulse: write ``stage_data`` to ``commit_macro``, ``commit_row``
``commit_macro``        regs        2        held from the ``COMMIT`` write until its response
``commit_row``          regs        6
``stage_data``          regs        256      staging words, word w at 32w
``hist_rd_req``         regs        1        register pulse: read word ``hist_rd_word`` of entry ``hist_rd_addr``
``hist_rd_addr``        regs        9        held until ``hist_rd_done``
``hist_rd_word``        regs        3
``unfreeze``            regs        1        register pulse: end the freeze
``fifo_rd_en``          regs        1        read the front record on the next register edge
``fifo_pop``            regs        1        register pulse: pop the front record
======================= =========== ======== ============================================================

Configuration loading
---------------------

The 4,872 configuration bits (at 6 engines) are loaded with no data
multiplexer. ``tae_config`` holds the bits of one image range. For every
load slice j that the range touches, it has one ``tae_clock_gate`` with
enable ``load_en[j]`` and test enable ``scan_en``, and each bit b of the
range is a flip-flop on that gate's clock whose D input is
``load_data[256 (b / 2048) + b mod 256]``.

A load of scenario k starting on edge Ls drives the four macros with row
8k+j on edge Ls+j, for j from 0 to 7. Each macro reads on edge Ls+1+j,
``load_en[j]`` is high in the cycle that ends with edge Ls+2+j, and slice j
is written on that edge. ``loading`` is high from edge Ls to edge Ls+9,
``armed`` rises on edge Ls+9, and the store is free for a commit from edge
Ls+8.

Engine
------

Each engine registers its 16 predicate bits and ``s2_eval`` at S3. At S4 it
steps when the S3 valid is set, it is armed and ``loading`` is low, with
the state rules of the interface specification, and it registers a stepped
flag with the state. While ``loading`` is high the state, the counter
flags and the stepped flag are cleared. ``accept``, ``fail`` and
``contrib`` are 0 unless the stepped flag is set, so an engine reports
once for every evaluated sample.

For each counter, the registered flags ``ge_min``, ``lt_max``, ``eq_max``
and ``in_window`` describe the count that the next sample will have. They
are computed on each step from the count and the entry decision of that
step (a count of 1 after an entry, the count plus 1 otherwise), so the
state update reads only flip-flop outputs and the predicate bits. The
longest logic of S4 is the jump source select (32 to 1) after the exit
gates, then the predicate select (16 to 1), the source OR and the step
multiplexer, about 12 levels.

Memories
========

The block has fourteen kit macros. The fakeram and fakeregfile views ship
no usable behavioural model, so the model of each is written in the
project from its Liberty and LEF pins (``sim/``). Each model reads on a
rising edge with ``ce_in`` (or ``ren_in``) high, drives unknown data after
an edge without a read, and writes without reading. The design takes read
data only in the cycle after its read.

============== ======================= ===== ========================================== ========
Use            Macro                   Count Organisation                               Clock
============== ======================= ===== ========================================== ========
Probe history  ``fakeram_256x64``      8     2 banks (entry index bit 0) of 4 slices    ``clk``
                                             of 64 bits, 512 entries of 256 bits
Scenario store ``fakeram7_64x256``     4     row 8k+j of macro m holds slice j of       ``clk``
                                             half m / 2 of scenario k
Event FIFO     ``fakeregfile_128x64``  2     128 records of 128 bits, bits 63:0 in      write ``clk``,
                                             the first                                  read clk_reg
============== ======================= ===== ========================================== ========

History entry i lives in bank i mod 2 at address i / 2. Consecutive
samples alternate banks, so a bank is never written in two consecutive
cycles, and a history read waits at most one cycle for its bank.

Floorplan
=========

The core was sized from the scan netlist of the frozen RTL (section RTL
freeze). Every DFFHQNx1 of the synthesized netlist was counted at the
area of the SDFHx1 that replaces it, and every macro at the area of its
LEF outline. Cells and macros then fill 52% of the core, whose width is
1.6 times its height. The height is rounded to whole pairs of rows
(0.54 um), so that both supply rails end inside the core, and the width
to whole sites (0.054 um). A margin of 2.16 um on every side holds the
pins. The result, given below, matches the architecture estimate of
244 x 153 um.

=============================================== ======================
Quantity                                        Value
=============================================== ======================
Standard cells, 7,316 flip-flops at SDFHx1 size 7,104 um2
Macros (8 + 4 + 2)                              12,404 um2
Core area at 52%                                37,515 um2
Core                                            244.620 x 153.360 um
Die                                             248.940 x 157.680 um
Die area                                        39,253 um2
Starting utilization                            52.0%
Aspect ratio                                    1.595
=============================================== ======================

The flow settings hold this core, and the floorplan stops when it is not
whole row pairs and sites. The project's floorplan check holds the
settings to it, and the final target check holds the die to it.

Macro placement
---------------

Every fakeram and fakeregfile pin lies on the west edge of the macro, on
M4. In R0 the pins face west and in MY they face east, and no other
orientation is used. Each macro is placed with its pin edge toward the
logic that it serves, as the table below gives.

=========================== ============ ======================== ====== ==========================
Group                       Corner       Columns, outer first     Orient Channel
=========================== ============ ======================== ====== ==========================
History, bits 0 to 127      south-west   slice 0, slice 1         MY     10 um beside each pin edge
History, bits 128 to 255    south-east   slice 3, slice 2         R0     10 um beside each pin edge
Scenario store, macros 0, 1 north-west   macro 0, macro 1         MY     20 um inside the pair
Scenario store, macros 2, 3 north-east   macro 2, macro 3         R0     20 um inside the pair
Event FIFO                  north centre FIFO 0 (R0), FIFO 1 (MY) both   4.32 um between them
=========================== ============ ======================== ====== ==========================

Each history column holds one slice, with bank 0 below bank 1, so both
banks take their write data from the same S2 copy in the channel beside
them. The floorplan finds the slice of each history macro by tracing
``wd_in[0]`` back through the S2 copy and the S1 register to its probe
pin, and it stops when a macro cannot be traced.

The outer scenario macro of each pair faces the back of the inner one
across its channel. Its wires leave the channel southward to the engines
or cross the inner macro on M6, which carries no supply strap there (see
the power grid below). The image is laid out in engine order, so the
outer macros feed the engines and the inner ones mainly the predicates,
whose pins face the centre. The event FIFO macros stand back to back at the
north edge, each facing the record and register logic on its own side,
with the clock trunk between them.

Macro origins are rounded toward the core centre, to 0.432 um in x and
to 2.16 um in y, so that every macro pin lies on an M4 track and the rows
stay whole.

Keep-outs
---------

The keep-outs below hold the cells away from the macros and thin them in
the channels.

======================= ======================================================
Keep-out                Extent
======================= ======================================================
Halo                    2 um around every macro. The rows are cut there, and a
                        hard placement blockage covers the macro and its halo,
                        because global placement does not see the cut rows.
Channel                 beside the pin edge of every history macro (10 um) and
                        scenario macro (20 um), outside the halo, a placement
                        blockage of 50% density
======================= ======================================================

The channels stay half free for the macro pins' wires, while the S2
history copy and the hold buffers of the macro inputs can still be
placed next to the pins. The channel blockages steer global placement
only and are removed before legalization, because the detailed placer
takes a blockage of any density as a hard one.

No region is fenced for the logic. Global placement gathers the
predicates at the centre, with engines 0 to 3 to the west of them and
engines 4 to 7 to the east, each engine's configuration registers
reaching toward its scenario macros. The capture stage spreads between
the probe pins and the predicates. The placement stage fails if a
flip-flop of an engine's S3 copy (predicate vector and valid bit) lies
both outside the box of that engine's state and counter registers, grown
by 10 um, and nearer the centre of the predicate field registers than
the centre of its engine.

Pins
----

The pins are placed on the tracks of their layer, evenly between the two
points below. ``clk`` stands on the north edge at the die centre.

======= ===== =========================================================== ====================
Edge    Layer Pins, west to east or south to north                        Span
======= ===== =========================================================== ====================
south   M5    ``probe_data[0]`` to ``[127]``, ``probe_valid``,            between the inner
              ``probe_time[0]`` to ``[47]``, ``probe_data[128]`` to       history channels,
              ``[255]``, in the committed order                           0.48 um pitch
north   M5    ``rst_n``, ``reg_rst_n``, write channel, ``clk``, read      between the inner
              channel, ``s_axi_phase``, ``xtrig_in``, ``xtrig_out``       scenario macros
west    M4    ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``       between the history
                                                                          and scenario macros
east    M4    ``scan_out[0]`` to ``[7]``                                  as on the west
======= ===== =========================================================== ====================

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry
only the supplies.

Power grid
==========

The grid takes the supply from the block's pins, its M9 straps, down to
the M1 and M2 rails of the rows and the M4 pins of the macros. Every
layer's straps repeat for each net at the pitch below, with VDD and VSS
interleaved half a pitch apart.

======= ======== ======== =========================================================
Layer   Width    Pitch    Use
======= ======== ======== =========================================================
M1, M2  0.018 um 0.54 um  rails on the row boundaries
M5      0.120 um 5.40 um  core straps, joined to the rails by via stacks
M6      0.288 um 5.40 um  core straps
M7      0.288 um 2.70 um  core straps
M8      1.600 um 10.80 um mesh
M9      1.600 um 10.80 um mesh and block pins
M5      0.120 um 2.16 um  over every macro, joined to its M4 pins
M6      0.288 um 5.40 um  over every macro except the two inner scenario macros
======= ======== ======== =========================================================

Over the inner scenario macros the M5 straps are joined to the M8 mesh by
stacked vias with two rows of cuts. Their M6 landing pads are short, so
the M6 tracks over those macros stay free for the outer macros' wires.
The vias between M6 and M7 stand 0.078 um apart and those between M8 and
M9 0.114 um apart, as the kit's cut spacing requires. The stacks over
the inner scenario macros are drawn at a cut pitch of 0.34 um by
0.08 um, which puts each of V5, V6 and V7 in two cuts 48 nm apart. The
default arrays of run r08 put V6 cuts 34 nm apart, and the deck, which
asks for 45 nm, marked 16 of them.

Derivation
----------

The current is the power at 0.63 V, the slow corner's supply. The logic
estimate is the placed design's vectorless power at that corner, with
every data input toggling in 10% of the core cycles.

========================= ========= ==========
Load                      Power     Current
========================= ========= ==========
8 ``fakeram_256x64``      24.0 mW   38.1 mA
4 ``fakeram7_64x256``     12.0 mW   19.0 mA
2 ``fakeregfile_128x64``  3.0 mW    4.8 mA
Logic, estimate           19 mW     31 mA
Total                     58 mW     93 mA
========================= ========= ==========

Each rail may drop 2% of 0.63 V, which is 12.6 mV. A strap of width w and
pitch p, fed by the layer above at points a distance s apart, carries the
current of its band, so the drop halfway between two feeds is
J p R s\ :sup:`2` / 8 w, with J the current density and R the sheet
resistance. The densities are 1.2 uA/um2 over the logic (its current
over the core less the macros) and 6.8 uA/um2 over the history macros,
the densest macros that span a full strap pitch. The sheet resistances
are the kit's, in ohms per square: 0.83 for M2, 0.46 for M5, 0.38 for M6
and 0.40 for M7 to M9. A cut of V2 or V3 has 17.2 ohms and one of V4
11.8 ohms.

The drop that each layer adds at the worst point of its path is given
below.

=================================== ========= ========== ===========
Stage                               Density   Fed every  Drop
=================================== ========= ========== ===========
M1 and M2 rails                     logic     5.4 um     0.07 mV
Via stacks M2 to M5, one cut each   logic     5.4 um     0.17 mV
M5 straps                           logic     5.4 um     0.09 mV
M5 straps over a history macro      history   5.4 um     0.23 mV
M6 straps                           history   2.7 um     0.04 mV
M7 straps                           history   10.8 um    0.37 mV
M8 mesh                             history   10.8 um    0.27 mV
=================================== ========= ========== ===========

Over a history macro the straps from M5 up add 0.9 mV, and over the
logic the whole path from the rails adds 0.5 mV. These sums leave out the
macro pins and the few via arrays through which a macro's whole current
enters the grid, so the grid is also checked by the static analysis of
the placed design, which models every via and pin with the macro powers
above. That analysis set the M7 and mesh pitches. With M7 at 5.4 um and
the mesh at 21.6 um, an event FIFO macro read up to 17.7 mV on VSS,
because its whole current reaches the mesh through the one or two M7
straps that cross it. With the pitches above the grid reads the figures
below, at most 0.8% of the supply, and no standard cell sees more than
2.6 mV. The rest of the 2% is left to the chip's grid above the M9 pins,
since the two drops add.

========== =========== =========== ======================
Net        Worst drop  Mean drop   Worst point
========== =========== =========== ======================
VDD        3.2 mV      0.3 mV      inner scenario macros
VSS        5.0 mV      0.5 mV      event FIFO macros
========== =========== =========== ======================

M8 and M9 carry no signal, so their width costs no track. The straps
take 4% of M5, 11% of M6 and 21% of M7, which carries almost no signal
wire.

Clock tree
==========

``clk`` enters at the north edge centre, between the event FIFO macros.
One tree serves both clocks, built by the flow's tree builder from LVT
buffers (BUFx8, BUFx12 and BUFx16f) with the clock wires estimated at
the M5 resistance. The builder splits the core clock into a register
branch and a branch for the 43 clock gates, and balances the gate inputs
against the registers with delay buffers. Clock buffers and clock gates
are LVT. The RTL's clock gate wrapper instantiates ICGx1 in RVT, so the
tree stage replaces every gate with ICGx2 in LVT before the build. The sinks are given below.

================================ ======= ======================================
Sinks                            Count   Clock
================================ ======= ======================================
Free-running flip-flops          2,043   ``clk``
Configuration flip-flops         4,866   ``clk``, through 42 load-slice gates
Register domain flip-flops       410     ``clk_reg``
Macro clock pins                 14      ``clk``
Event FIFO read clock pins       2       ``clk_reg``
================================ ======= ======================================

Five steps follow the build.

* The builder treats the register clock gate ``u_clock_reset.u_reg_gate``
  as a sink and delays its input to the arrival of a register, about
  300 ps at SS, so that the whole ``clk_reg`` subtree comes on top. The
  gate is moved ahead of its delay buffers and one level above the leaf
  net that feeds them. This took ``clk_reg`` from 694 ps to 322 ps at SS,
  beside the core clock's registers.
* The macro clock pins are taken off the tree during the build, so that
  the builder does not give them a branch of their own, and are hung on
  the register tree afterwards. Each gets a leaf buffer (BUFx12) beside
  its pin. A history or scenario macro is fed from the net two levels
  above the nearest register leaf, because the wire to it runs up to
  60 um through channels that hold no register, and one level up left
  those macros 30 to 35 ps behind the latest register. An early macro
  clock costs nothing there, because the read data has most of a cycle
  and the macro inputs need hold. The event FIFO read clocks sit beside
  their registers by the north pins and are fed one level up. Fed two
  levels up, they came 23 ps ahead of every register clock and set the
  ``clk_reg`` skew of run r11 (75.4 ps).
* The register of the AXI ready gates' reset copy and the
  ``s_axi_phase`` register launch on ``clk`` into the 221 ps left by the
  890 ps output budgets, which count from the mean register arrival.
  Each gets a leaf buffer of its own, fed three levels above its leaf
  and placed halfway to it, which clocks it about 70 ps ahead of the
  mean. Both are listed as clocked apart in the sign-off configuration,
  and the clock tree report gives them as a group of their own, outside
  the skew. Fed two levels up, in r09, they were no earlier than most
  registers.
* A register more than 30 um from its leaf buffer moves to the nearest
  leaf of the same clock. The builder clusters a few registers with a
  leaf far from them, and the long wire makes every sink of that leaf
  late.
* Port budgets are read again with propagated clocks, and setup and hold
  are repaired at SS and FF together.

The tree is built for 320 ps of insertion on ``clk``, 390 ps on
``clk_reg`` and 75 ps of skew at the slow corner, against the limits of
350 ps, 420 ps and 80 ps. The margin is kept for the late kit update,
which adds wire capacitance to the frozen tree. Insertion and skew are
measured over every register and macro clock pin, per clock and corner,
by the project's clock tree report. The table below gives the tree of
run r04 at SS, with placement parasitics.

=========== ============== ============== ========== ===============================
Clock       Earliest (ps)  Latest (ps)    Skew (ps)  Latest sink
=========== ============== ============== ========== ===============================
``clk``     271.9          345.3          73.5       a scenario control register
``clk_reg`` 272.0          322.3          50.4       an AXI address register
=========== ============== ============== ========== ===============================

The ``clk`` insertion is inside its limit but 25 ps over the target.
Larger sink clusters (50 sinks, 60 um) made it worse (389 ps) in a trial
of the same run, so the builder's own clustering is kept.

On the extracted final database of run r08 the core clock reached its
sinks at SS in up to 360.2 ps, over the 350 ps limit. The LVT gates and
the move of far registers (trials in run r09) brought run r11 to 336.9 ps
and 73.7 ps of skew, still 17 ps over the insertion target, and the
event FIFO read clocks set a ``clk_reg`` skew of 75.4 ps. With 10% more
wire capacitance that tree reached 346.6 ps, 3.4 ps inside the limit.

The latest sinks of r11 hang on the free-running register branch, seven
buffers deep below the clock pin. The pin is 79 um from the root
buffers at the core centre, and its net (23.4 fF) takes 55 ps behind the
BUFx4 that stands for the outside driver. The third and fourth levels
drive 43 fF each over spans of up to 87 x 70 um, and the leaf below
them takes 64.5 ps with an input slew of 45 ps. Those trunk nets ran on
M4 and M5. Trials of the builder's settings on the placed database did
not shorten the tree (run r13): smaller or larger sink clusters, a
larger buffer distance and BUFx24 buffers all gave 7 to 33 ps more
insertion than the builder's defaults. The trunks now route on M6 and
M7, whose resistance is 12 ohm/um against 19 to 20 on M4 and M5, and
the leaf nets stay on the signal layers. That took the ``clk``
insertion of the same tree from 336.9 ps to 313.9 ps after routing. A
rule of double width and spacing on the trunks as well made the
detailed route converge far more slowly (3,375 violations in its
fourth iteration against 68 without), and was stopped. The event FIFO
read clocks fed one level up, not two, arrive between the register
clock's registers and 14 ps after the latest.

The tree of run r14 gives the figures below, on its extracted final
database, with the corners' early group leads. Every figure keeps at
least 10 ps to its limit at 10% more wire capacitance (section Kit
update margins).

=========== ====== ============== ============== ========== ==============
Clock       Corner Earliest (ps)  Latest (ps)    Skew (ps)  Early group
=========== ====== ============== ============== ========== ==============
``clk``     SS     251.3          315.9          64.6       210.2 ps
``clk_reg`` SS     262.4          322.0          59.6
``clk``     TT     183.9          235.3          51.4       153.7 ps
``clk_reg`` TT     189.3          243.6          54.2
``clk``     FF     146.4          191.3          44.9       122.8 ps
``clk_reg`` FF     150.1          201.4          51.3
=========== ====== ============== ============== ========== ==============

Sign-off's own figure of clock skew counts the two early registers.

Early registers
---------------

The AXI ready outputs and ``s_axi_phase`` must settle 890 ps after the
mean register clock arrival, which leaves 221 ps of the period. Their
paths from the register clock pin, at SS on the extracted wires of run
r12, are given below.

=============================== ============== ===============
Part                            Ready outputs  ``s_axi_phase``
=============================== ============== ===============
Clock to output of the register 64.2 ps        58.0 ps
Reset copy buffer               28.7 ps
AND3 gate                       36.6 ps
Hold buffers                                   78.7 ps
Inverter and buffers            44.6 ps        49.4 ps
Pin wire                        3.9 ps         2.8 ps
Path                            178.0 ps       188.9 ps
=============================== ============== ===============

With the 35 ps setup uncertainty, registers clocked at the mean arrival
would leave the ready outputs 8 ps and ``s_axi_phase`` -3 ps, against
the 30 ps setup margin of the kit update, so the lead must be at least
22 ps and 33 ps. The phase output's minimum output delay of 0 ps bounds
the lead on the other side: at FF its path must outlast the lead and
the 8 ps hold uncertainty, and the flow adds the hold buffers above for
that. Feeding the two registers three levels above their
leaves gives a lead of about 70 ps at SS, and the tree scales it with
the corner to about 53 ps at TT and 44 ps at FF. Those are the planned
leads, and the project's clock tree report checks each register's lead
on the mean register arrival at every corner against them, within
15 ps. Run r14 built 71.4 and 77.3 ps at SS, 51.8 and 56.5 ps at TT and
41.2 and 45.2 ps at FF. In r12 the ready outputs kept 59.4 ps of setup
slack and ``s_axi_phase`` 71.3 ps.

Scan
====

Every flip-flop except the four of the reset synchronizers is an SDFHx1,
swapped in for its DFFHQNx1 after the floorplan. The synchronizers keep
their DFFASRHQNx1, since no scan flip-flop of the kit has an
asynchronous reset, and in shift mode their bypass takes the reset pins
to the registers. The clock gates take ``scan_en`` on their test enable
in the RTL.

The eight chains are stitched twice. After global placement they are
stitched by position, so that placement and its repair see the shift
loads. The flip-flops are sorted by height and cut into eight bands of
equal count, chain c taking the c-th band from the south. In its band a
chain runs from west to east in an odd number of strips about 8 um
high, alternating in direction, so that it starts near ``scan_in[c]`` on
the west edge and ends near ``scan_out[c]`` on the east edge.

Once the clock tree is built, the chains are stitched again by clock
leaf (``flow/scripts/scan_order.tcl``), and the repair rounds after the
tree see the final chains. The leaf net of a flip-flop is known only
then, since the tree builder forms its own clusters and the tree stage
moves registers that lie far from their leaf. Chains stitched before
the tree by clock gate and region would still change leaf wherever a
cluster cuts a region. The stage reads the clock arrival of every
flip-flop at FF in shift mode, with the fast corner alone and every
clock gate open, and orders the chains by these rules:

1. The leaves are dealt to the chains from the south in order of the
   height of their centres, in counts equal within one flip-flop. A
   leaf that straddles two chains is cut by height.
2. A chain takes its leaves in falling order of mean clock arrival, so
   that a hop from one leaf to the next is launched by the later leaf.
3. A chain walks each leaf by nearest neighbour and enters it at its
   earliest flip-flop. The first leaf is entered at the flip-flop
   nearest ``scan_in[c]``.

A hop between leaves may be clocked later at its capture than at its
launch by at most 3 ps, the hold margin of section Timing closure. The
stage reports every crossing beyond that, and such a crossing would
take a lockup latch (DLLx1 on the launching leaf) in the chain. The
order above leaves none, so the chains hold no lockup latch. Leaves
taken in windows from west to east would save wire, but each window
boundary then hops from the earliest leaf of one window to the latest
of the next (run record r18).

The figures of the tree database of run r20 are given below. The
distance is the sum over the hops of the distance between the centres
of consecutive flip-flops.

======================================= ============= ============
Quantity                                By position   By leaf
======================================= ============= ============
Hops between flip-flops                 7,308         7,308
Hops between leaves                     4,485         504
Hops later at the capture by over 3 ps  1,302         0
Latest capture on the launch            56.2 ps       1.2 ps
Distance between flip-flops             16.4 mm       37.2 mm
======================================= ============= ============

The following table gives the properties of the chains.

=============================== =============================================
Property                        Value
=============================== =============================================
Chains                          8
Length                          equal within one flip-flop, 914 or 915
                                at 6 engines
Order                           by clock leaf after the tree, leaves in
                                falling order of arrival at FF
Inversions                      one for each flip-flop, since SDFHx1 has
                                only QN
Lockup latches                  none. Every chain is clocked by ``clk`` or
                                by a gate on it, which passes it in shift
                                mode, and no hop between leaves is later at
                                its capture by over 3 ps
Shift clock                     100 MHz
=============================== =============================================

No chain holds a synchronizer, so none can end on a synchronizer's first
stage. The scan shift simulation (``scripts/scan_shift.sh``) traces the
chains of the final database, checks that they are balanced within one
flip-flop, counts their changes of clock branch (clock gate or port)
and of leaf, and shifts a pattern through every chain.

Routing and fill
================

Signals and the clock tree's leaf nets route on M2 to M7, and the
clock trunks, the nets above the leaves, on M6 and M7, with a global
route capacity adjustment of 25% on every layer. After the global route
the flow repairs slew, capacitance, setup and hold on its parasitics.
Fill and decap are placed in both threshold flavours before the detailed
route, so that the router keeps its wires clear of them. The kit's LEF
states no antenna rule and has no diode, so the antenna check is run for
the record and nothing is repaired.

Design review R11 found the pins of the outer north scenario macros
taking 81 to 83% of a 10 um channel's tracks. The project's congestion
report measures global-route track use in both north corners and in the
channel inside each scenario pair, against a limit of 70% on every
layer. Run r06 reads at most 26.9% (M6 in the east pair channel).

Timing closure
==============

The flow repairs setup and hold with the SS and FF views loaded in one
session. OpenSTA then gives the generated register clock the latency of
one corner at the other, so the flow's figures on paths between ``clk``
and ``clk_reg`` are pessimistic (-129 ps on ``s_axi_arready`` where SS
alone gave -51.5 ps, in r04). The project's single-corner timing script
times one mode at one corner, as sign-off does, and its figures on the
final database equal sign-off's.

Three repair rounds with one corner loaded therefore follow the global
route, all on global-route parasitics: hold at FF with a 10 ps margin,
setup at SS with a 30 ps margin, and hold at FF again, because the setup
round can speed up a path that the first hold round fixed (r07). The
setup margin is wide because the engine counter paths that missed by up
to 9.4 ps after extraction in r06 passed by more than 10 ps on those
parasitics. The hold margin covers the routed wires, which took up to
5.4 ps from a path's hold at global route in r19, and the 3 ps that the
routed database must keep. The tree and global route stages repair setup only, and
every hold buffer comes from the rounds at FF. The hold rounds may use
the kit's delay cells HB1xp67 to HB4xp67, which the flow's exclusion of
the xp drives bars everywhere else. Hold repair takes the least leaky
flavour, RVT, and the cell with the most delay for its area, which is
HB4xp67 with about 30 ps at FF against 13 ps for a BUFx2. The first
round may add buffers up to 8% of the instance count.

Hold buffers
------------

Release 1.0 repaired hold at the tree stage and at global route as
well, with SS and FF loaded in one session and a 12 ps margin, and put
in 6,972 BUFx2 (run record r17). The project's hold report
(``scripts/hold_report.tcl``, ``make hold_report`` on the final
database) sorts the endpoints short of a margin at FF by class and
gives their skew and launch delay. On the tree database of r17, before
any repair, every endpoint under 5 ps was clocked more than 10 ps later
at its capture than at its launch. The table below gives the causes
found on its paths and what was done with each.

======================================= ============================== ==========================
Cause                                   Seen on the tree database      Fix
======================================= ============================== ==========================
Chains stitched by position             1,690 shift endpoints under    chains by clock leaf
                                        5 ps, 30.5 ps capture late     (section Scan)
Hold repaired with both corners loaded  4,272 endpoints, where FF      hold repaired at FF alone
and a 12 ps margin                      alone gives 2,826 under 5 ps   after the global route
BUFx2 as the only hold buffer           13 ps a cell at FF             delay cells HB1xp67 to
                                                                       HB4xp67 in the hold rounds
Tree balanced at SS only                gated configuration branches   not changed
                                        30 to 45 ps ahead of the free
                                        leaves at FF
======================================= ============================== ==========================

The tree builder balances its branches at SS. A gated configuration
branch holds most of its delay in cells, and a free-running branch much
of it in long leaf wires, which scale less with the corner, so the
gated branches come 30 to 45 ps early at FF. A configuration register
clocked at 148 ps then launches into a predicate field register clocked
at 195 ps, and the 4,872 gated configuration registers pull the mean
register arrival, which the port budgets count from, 26 ps ahead of the
probe capture registers. These paths keep the hold buffers of the
register and port classes. The tree was left as it is, since it meets
its build targets at SS (section Clock tree) and a rebalance at FF would
have to keep them.

Slew round
----------

The electrical repair at global route judges slew on the global-route
estimate, and its rebuffering judges a wire by its own RC estimate,
without the margin. The chains by clock leaf have long shift hops
between leaves, where an SDFHx1 output drives up to 104 um of wire: the
hop into ``g_engine[1].u_engine.u_config.cfg[509]`` read 295 ps at SS
on the estimate after the setup round of r21, with a 20% margin asked
for, and 335.7 ps on the routed wires, against the limit of 320 ps. The
repair at global route had left it unbuffered.

The detailed-routed database therefore gets a slew round first (stage
``5_2_slew``, the slew round of ``flow/scripts/eco_route.tcl``). It
reads the database's extracted wires at SS, and gives each signal net
with a load pin over 90% of the limit BUFx4 cells in RVT for its far
loads, those farther from the driver than half the distance of the
farthest. The far loads are split along their longer extent into groups
of at most 24, and each group's buffer stands halfway between the driver
and the group's centre. In run r26, one buffer for all 56 far scan
enable pins of ``g_engine[2]`` drove them at 322.2 ps at SS, so a
buffer's group is bounded. The round then
legalizes and routes as every ECO round does (below), and the threshold
swaps read the wires extracted from its result. Its report
(``reports/5_2_slew_slew.txt``) lists each net, its pins and the buffer.
The project's extraction and sign-off's gave the same 335.65 ps on that
pin in r21. A clock net or a net driven by a port is only reported.

The detailed-routed database is then timed on its extracted wires, with
one corner loaded, and its last setup misses are mended by threshold
swaps, which need no new routing because the flavours of a cell share
one layout. Every logic cell of a path with less than 35 ps of setup
slack at SS moves to SLVT, in passes until no such path has a cell left
to swap. Registers, clock gates, the clock network and cells that drive
a scan input keep their flavour. A hold round at FF then puts a swapped
cell back in its own flavour wherever its path has less than 2 ps of
hold slack. The 35 ps cover the 30 ps setup margin of the kit update
below, and the swaps stay far under the 28% SLVT share. On the routed
database of r09 this took the worst setup slack from -8.7 ps to
+10.7 ps with 426 cells (0.7%), and left three paths short of the
margin: the AXI ready outputs, whose cells were all swapped already.
With their register clocked three levels above its leaf, run r11
swapped 280 cells (0.4%) and reached +42.1 ps on every path.

Hold at FF is set by the write data inputs of the scenario macros,
whose typical-only view asks for 50 ps of hold, driven from the
configuration staging registers of ``tae_regs`` on ``clk_reg``. In run
r12 the worst (``u_scenario.g_store[2].u_store.u_macro/wd_in[171]``)
kept 4.4 ps, and in run r14 the worst hold path kept 5.9 ps. Raised
wire capacitance slows both the data and the capture clock of these
paths, and moved them by +0.2 ps (r11) and -0.9 ps (r14). An ECO buffer
changes hold only on the nets that it joins or on a clock net that it
loads, and the ECO never touches a clock net. The frozen flow
therefore ends with a hold round at FF on the routed database (stage
``5_4_hold``), as every ECO does, which repairs each path under 5 ps.
Where ``repair_timing`` leaves an endpoint that still misses hold, the
round puts one HB1xp67 delay cell in front of its pin. The last hold
round at global route of run r27 left two data inputs of
``u_scenario.g_store[3]`` at -1.4 and -2.9 ps, no later stage repaired
them, and sign-off read -3.2 ps at FF there (run record r27).

Violations left on the detailed-routed database are mended by an ECO
round (``flow/scripts/eco_route.tcl``), which the kit update uses as
well. It loads one corner, as sign-off does: setup at SS, with any
edits, then hold at FF in a second round. Each round reads the
database's extracted wires, removes the fill, starts incremental global
routing and repairs with sizing, threshold swaps and buffers. Every
unchanged cell is then locked while the new and resized cells are
legalized, and only the nets of added, resized or moved cells lose
their wires. Incremental global routing gives those nets new guides,
the detailed router routes them, and fill goes back in. A net beside
the edits whose pin the router cannot reach (DRT-1231) loses its wire
too, and the router runs again. The first try of such an ECO, on the
routed database of r05 with both corners loaded and the wires left in
place, did not converge (run record r06). The round of section Kit
update ECO adds 470 cells in release run r16 and 463 in release run
r25 of release 1.1, and routes them with no violation.

Kit update margins
==================

The late kit update raises the wire capacitance of M1 to M7 by about
10%. Every wire of the block lies on those layers, so the project's ECO
margin script raises every capacitance of the extracted SPEF by 10% and
times the database again. The loss on the first routed database (r06)
is given below.

=========================== ========== ============ ==========
Quantity                    r06        +10% wire    Change
                                       capacitance
=========================== ========== ============ ==========
Setup WNS at SS             -9.4 ps    -39.0 ps     -29.6 ps
Setup TNS at SS             -61.8 ps   -1,033 ps    -971 ps
Hold WNS at FF              -7.0 ps    -6.2 ps      +0.8 ps
``clk`` insertion at SS     361.4 ps   371.6 ps     +10.2 ps
``clk`` skew at SS          80.3 ps    84.5 ps      +4.2 ps
``clk_reg`` insertion at SS 344.2 ps   352.7 ps     +8.5 ps
``clk_reg`` skew at SS      79.5 ps    82.3 ps      +2.8 ps
=========================== ========== ============ ==========

The signed-off database must therefore keep these margins, rounded up
from the loss:

=========================== ==============================================
Quantity                    Margin at sign-off
=========================== ==============================================
Setup at SS                 WNS of at least +30 ps on every path
Hold at FF                  at least +3 ps (section Timing closure)
``clk`` insertion at SS     at most 339 ps (limit 350 ps less 11 ps)
``clk_reg`` insertion at SS at most 411 ps (limit 420 ps less 9 ps)
Skew at SS                  at most 75 ps (limit 80 ps less 5 ps)
=========================== ==============================================

The first routed database kept none of the three clock margins and no
setup margin. Run r11 kept all but the ``clk_reg`` skew, 0.4 ps over its
margin. The tree of run r14 (section Clock tree) keeps every margin, and
with 10% more wire capacitance it stays at least 10 ps inside every
clock limit.

=========================== ========== ============ ========== =========
Quantity                    r14        +10% wire    Change     Margin
                                       capacitance             kept
=========================== ========== ============ ========== =========
Setup WNS at SS             +35.6 ps   +6.8 ps      -28.8 ps   yes
Hold WNS at FF              +5.9 ps    +5.0 ps      -0.9 ps    yes
``clk`` insertion at SS     315.9 ps   324.6 ps     +8.7 ps    yes
``clk`` skew at SS          64.6 ps    67.9 ps      +3.3 ps    yes
``clk_reg`` insertion at SS 322.0 ps   329.2 ps     +7.2 ps    yes
``clk_reg`` skew at SS      59.6 ps    61.4 ps      +1.8 ps    yes
=========================== ========== ============ ========== =========

RTL freeze
==========

The RTL is frozen at commit 3671201, which adds ``command_hold``
(section Clocks and resets). The two changes before the freeze came from
the first full pass:

* The AXI ready gates took the core reset copy that also drove the
  register slave's commit and history-read logic, and the timing of the
  first clock tree at SS read ``s_axi_arready (output) -31.4 slack
  (VIOLATED)``. The gates now have that copy to themselves.
* The testbench, started from random flip-flop contents, saw a load that
  nobody commanded (run ``no_load`` with seeds 5 and 21: ``xtrig_out``
  ff at core edge 29, expected 00), because ``clk_reg`` is stopped while
  both resets are held and the register domain's command registers kept
  their power-up values. The core now holds off commands until the first
  register edge.

The scan netlist of the frozen RTL gives the outline of section
Floorplan: a core of 244.620 x 153.360 um (37,515 um2) in a die of
248.940 x 157.680 um (39,253 um2), at 52% starting utilization and an
aspect ratio of 1.595. That die area is the goal on ``die_area_um2``.
After the freeze, an RTL change needs a reason from a report, a review
or a failing test, and its commit cites it.

The RTL was changed once after the freeze, at commit 3c1f4f3, for two
faults that bench checks show (runs ``reg_reset``, ``core_reset`` and
``history``). The event FIFO keeps the write pointers of the newest load
record and the newest freeze record, so that the flags of records that
either reset discards reach ``lost_load`` and ``lost_freeze`` of the next
record. The history clears the written-while-recording flag of every
sample in S2 to S4 when a freeze starts, so that neither a kept sample
nor one whose write the freeze cancels can start a freeze. The outline
and floorplan stay as they were, and the flow settings hold the outline
(section Floorplan). Release 1.2 signs off the layout of the changed RTL
(run records r26 to r28).

Size
====

The frozen final database of release run r28 holds 56,684 placed
standard cells with 7,613 um2 of cell area and 7,340 registers at six
engines, against the requirement of about 50,000 placed cells and the
target of at most 59,000. Release 1.1 held 56,322 (run r25) and release
1.0 62,094 (run r16). Macros, taps,
fill and decap are not counted in these figures.

The size is measured by the project's size report
(``scripts/size_by_unit.tcl``), which puts every instance of the
database in one row of the table below. Synthesis keeps hierarchical
names only on registers, clock gates and macros, such as
``g_engine[2].u_engine.state_q[5]``, and numbers the other 42,023 cells
of the final database (``_068199_``). A numbered cell belongs to the
unit whose registers, macros or ports it feeds. A cell that feeds
several units belongs to the unit whose registers feed it, which places
a predicate's compare logic, read by the S3 registers of every engine,
in its predicate. Ten cells are fed by several units and feed several,
and they are counted as shared. Seven of them form freeze logic between
the trigger and the history, and three form step and load terms that
every engine takes. The configuration registers are the flip-flops of
every ``tae_config`` instance, and the logic that reads them counts
with its unit. Cells added by the flow are recognized by their names and sorted
by the pins that they drive or the port that feeds them, through other
added buffers.

The report fails when an instance fits no row, such as a buffer with a
name outside the flow's patterns, or when the rows do not add up to the
database's own counts of instances, standard cells, registers and area.

The report also fails when the database holds more than 59,000
standard cells or more than 600 hold buffers on shift paths, the
targets of release 1.1.

The rows of releases 1.0, 1.1 and 1.2 are given below. Release 1.0 is
its rebuild r17 at the first hold round after the global route, where
every hold buffer of 1.0 is in place and no fill yet. Release 1.1 is the
final database of release run r25 (the same database as release runs
r23 and r24), and release 1.2 that of release run r28. Registers are
flip-flops, and the 43 clock gates are not counted among them.

=========================== ========= ========== ========= ========== ========= ==========
Row                         1.0 cells 1.0 area   1.1 cells 1.1 area   1.2 cells 1.2 area
=========================== ========= ========== ========= ========== ========= ==========
Engines                     23,958    2,502.8    23,958    2,503.2    23,891    2,504.8
Predicates                  14,409    1,534.4    14,409    1,534.4    14,452    1,536.2
Configuration registers     4,866     1,773.7    4,866     1,773.7    4,866     1,773.7
Capture                     723       176.1      723       176.1      723       176.1
Trigger                     158       27.7       158       27.7       158       27.7
History                     2,052     263.1      2,052     263.1      2,034     262.6
Scenario                    237       35.2       237       35.2       235       35.1
Event FIFO                  599       85.9       599       85.9       745       108.3
AXI register slave          2,309     317.9      2,309     318.0      2,321     318.3
Clock and reset             22        4.0        22        4.0        23        4.0
Shared by several units     10        1.1        10        1.1        11        1.2
Clock gates                 43        11.9       43        11.9       43        11.9
Clock tree buffers          660       210.1      660       210.1      669       213.0
Clock tree dummy loads      436       87.1       436       87.1       455       90.1
Placement buffers           3,608     308.8      3,606     308.7      3,563     307.0
Port buffers                445       33.0       445       33.1       445       33.0
Repair buffers and clones   47        5.0        296       36.1       362       46.2
Scan enable buffers         322       34.4       323       34.5       311       33.5
Hold buffers, macro inputs  310       22.6       40        4.1        132       13.5
Hold buffers, shift paths   3,881     282.9      24        2.4        28        2.9
Hold buffers, input ports   869       63.4       319       32.6       311       31.7
Hold buffers, other paths   1,912     139.4      615       62.8       734       74.8
Tie cells                   172       7.5        172       7.5        172       7.5
Standard cells              62,048    7,927.7    56,322    7,553.1    56,684    7,612.8
=========================== ========= ========== ========= ========== ========= ==========

The units take 49,386 cells in releases 1.0 and 1.1, and 49,459 in
release 1.2, whose event FIFO holds the pointers and flags of the
newest load and freeze records. In release 1.2 the flow adds 7,225,
among them 1,205 hold buffers and 362 repair buffers and clones. The flow adds 6,936 in
release 1.1, against 12,662 in 1.0: 998 hold buffers in place of 6,972,
4,670 placement, port, repair and scan enable buffers, 1,096 clock tree
cells and 172 tie cells. The shift paths take 24 hold buffers in place
of 3,881, since the chains follow the clock leaves (section Scan). The
other hold buffers fell from 3,091 to 974 because hold is repaired at FF
alone with delay cells (section Timing closure). The repair buffers rose
from 47 to 296, among them the 117 that the electrical repair at a 20%
margin put on long nets in the setup round at global route and the one
of the slew round on the routed database (section Timing closure). Scan replacement adds no cell, but an SDFHx1 is
0.073 um2 larger than the DFFHQNx1 that it replaces, which gives 533 um2
over the 7,316 flip-flops on the chains.

Against the estimate
--------------------

The architecture estimate gave about 35,000 cells of units at eight
engines and 15,000 more for scan, hold buffers on the 1,936 macro
inputs, the clock tree and repair buffers. The units are compared below
per copy for engines and predicates, with each unit's configuration
registers, and the total at six engines leaves two engines out of the
estimate. The synthesized figures of run r12 include the netlist's
5,118 buffers.

============================================ ========= =========== =========
Unit                                         Estimate  Synthesized Final
============================================ ========= =========== =========
Engine, with its configuration registers     2,125     5,008       4,522
Predicate, with its configuration registers  875       1,084       1,005
Capture                                      310       1,200       723
Trigger                                      300       166         158
History, with its configuration registers    800       2,199       2,069
Scenario, with its configuration registers   700       269         248
Event FIFO                                   400       610         599
AXI register slave                           1,500     2,537       2,309
Clock and reset                              20        47          22
Clock gates                                            43          43
Shared by several units                                44          10
Units at six engines                         30,780    54,500      49,386
============================================ ========= =========== =========

Most of the difference of 18,606 cells lies in the engines, which take
14,382 cells more than estimated at six engines. Each state of the
one-hot automaton selects its own jump source (32 to 1) and its own
predicate (16 to 1), and the trial synthesis of section Configuration
put these selectors at about 2,250 and 1,100 cells of an engine. The
kit has no multiplexer cell, and the flow does not use the xp and x1p
drives, so synthesis builds the selectors from OA211, NAND2 and OR3
cells and inverters, a little over two cells for each two-way step
(992 steps in an engine's jump selectors). These four types make 14,279
of the 23,958 engine cells of the final database. The capture stage
holds 450 registers against an estimate of 310 cells. The history and
the register slave hold 364 and 399 registers, among them the 256-bit
history write copy and the eight 32-bit staging words, and each has a
32-bit read select. The predicates come within 15% of their estimate,
and the trigger and the scenario come below theirs.

The cells added by the flow came to 13,269 in run r12, near the 15,000
estimated, and come to 6,936 in release run r25. The macro inputs take few
hold buffers, because the macro clock pins are fed ahead of the register
leaves (section Clock tree). The input ports keep 319, from the minimum
input delay of 0 ps at the mean register clock arrival, which the early
gated configuration branches at FF pull ahead of the capture registers
(section Timing closure). The clock tree holds 660 buffers and 436 dummy
loads that the tree builder adds to balance its clusters.

The placed estimate of about 70,000 cells in section Configuration
added the 15,000 to a synthesized count that already held 5,118
buffers. Timing-driven placement removes all but 4 of them and inserts
3,931 of its own, so the final database holds 8,153 cells more than the
synthesized netlist.

Planned size
------------

The plan takes the measured size as the size of the block at six
engines, given below. Six is the smallest engine count accepted, and
the units alone come to 49,386 cells at that count, so about 50,000
placed cells cannot be reached without cutting function.

=============================== ========= ==========
Part                            Cells     Area (um2)
=============================== ========= ==========
Engines with configuration      27,132    3,659.9
Other units and clock gates     22,254    3,074.0
Hold buffers                    7,560     551.1
Other buffers                   4,441     383.0
Clock tree                      1,096     297.2
Tie cells                       172       7.5
Placed standard cells           62,655    7,972.8
=============================== ========= ==========

An engine takes 4,522 cells and 610 um2 of logic and configuration
registers, before the buffers and clock tree cells of the flow. The
outline of section Floorplan is kept. The final standard cells and
macros fill 54.3% of its core, against 52% at the start.

Kit update
==========

The late kit update bans some cells and raises the wire capacitance of
M1 to M7. Its views are derived at run time from the installed kit by
the set-up script ``scripts/kit/kit_setup.py`` (``make kit``), which
writes them to ``build/kit``. None of them is committed.

=============================== ==========================================
View                            Content
=============================== ==========================================
``banned_cells.txt``            banned cells, one name to a line
``stack_depths.txt``            pull-down and pull-up depth of every AOI,
                                OAI, AO and OA cell, with its function
``banned_cells.rst``            the two tables of section Banned cells
``setRC.tcl``                   layer RC with the raised capacitance
``rcx_patterns.rules``          extraction rules with the raised
                                capacitance
=============================== ==========================================

The update changes no layout rule and no device, so the kit's DRC and
LVS decks apply to the ECO database unchanged, and nothing is derived
for them.

Banned cells
------------

Two classes of cells are banned:

* the xp33 drive of every LVT and SLVT cell, which is every Liberty cell
  named ``*xp33*_ASAP7_75t_L`` or ``*xp33*_ASAP7_75t_SL``. The LEF of
  each flavour holds the same 30 names.
* the three-stack AOI and OAI gates in every flavour. The installed
  Liberty has four flavours (R, L, SL and SRAM), and the ban covers all
  four.

A gate is three-stack when its static CMOS stage has three or more
transistors in series in the pull-down or the pull-up network. The depth
is computed from the ``function`` attribute of the output pin in the
Liberty, not from a list of names. An AOI gate gives the complement of
a sum of products. Its pull-down network has one series stack per
product, so its depth is the largest number of literals in a product.
Its pull-up network puts one parallel group per product in series, so
its depth is the number of products. An OAI gate is the dual, with the
pull-down depth equal to the number of sums and the pull-up depth equal
to the largest number of literals in a sum. AOI211 (Y = !(A1 A2 + B +
C)) is thus 2 deep in the pull-down and 3 deep in the pull-up network,
and is banned. AOI21, AOI22, OAI21 and OAI22 (2 and 2) are kept.

The Liberty gives most functions as an expanded sum of products (AOI21
reads ``(!A1 * !B) + (!A2 * !B)``), so the script does not read the
products off the text. It evaluates the function over every input
value, takes the function under which the pull-down network conducts
(the complement of the output), and counts the largest prime implicant,
which is a series path to ground, and the largest prime implicate, which
is a series path to the supply. For every read-once function these are
the depths above. The script stops on a function that is not read-once
or not a single inverting stage, since such a cell has no
series-parallel stack to judge.

The candidates are chosen by Liberty cell name: AOI or OAI followed by
digits, and the three inverting and-or gates of more than one level,
A2O1A1I, A2O1A1O1I and O2A1O1I. These three are single-stage and-or-invert
gates as well, and each has a stack of three, so they are banned with
the AOI and OAI gates.

AO and OA cells are not banned. Each is an AOI or OAI stage followed by
an inverter, and its first stage has the stack of the inverting gate of
the same name (AO211 is 2 deep in the pull-down and 3 deep in the
pull-up network, like AOI211). Of the 32 AO and OA cells in each
flavour, 26 have a first stage three deep. The rule names the inverting
gates, whose stacked network drives the routed output net that the
update makes heavier. In an AO or OA cell the stack drives only the
input of the cell's own inverter, whose load the update does not change,
and the output net is driven by one transistor in each network.

The tables below are generated by ``scripts/kit/kit_setup.py`` from the
installed Liberty (``build/kit/banned_cells.rst``) and are copied here
unchanged. The first gives every banned cell, with its depths where it
is an AOI or OAI gate and the flavours in which it is banned for each
reason.

============= ========= ======= ===================== ==============
Cell          Pull-down Pull-up Banned as three-stack Banned as xp33
============= ========= ======= ===================== ==============
A2O1A1Ixp33   3         2       R L SL SRAM           L SL
A2O1A1O1Ixp25 3         3       R L SL SRAM           none
AOI21xp33     2         2       none                  L SL
AOI211x1      2         3       R L SL SRAM           none
AOI211xp5     2         3       R L SL SRAM           none
AOI22xp33     2         2       none                  L SL
AOI221x1      2         3       R L SL SRAM           none
AOI221xp5     2         3       R L SL SRAM           none
AOI222xp33    2         3       R L SL SRAM           L SL
AOI31xp33     3         2       R L SL SRAM           L SL
AOI31xp67     3         2       R L SL SRAM           none
AOI311xp33    3         3       R L SL SRAM           L SL
AOI32xp33     3         2       R L SL SRAM           L SL
AOI321xp33    3         3       R L SL SRAM           L SL
AOI322xp5     3         3       R L SL SRAM           none
AOI33xp33     3         2       R L SL SRAM           L SL
AOI331xp33    3         3       R L SL SRAM           L SL
AOI332xp33    3         3       R L SL SRAM           L SL
AOI333xp33    3         3       R L SL SRAM           L SL
INVxp33       -         -       none                  L SL
NAND2xp33     -         -       none                  L SL
NAND3xp33     -         -       none                  L SL
NOR2xp33      -         -       none                  L SL
NOR3xp33      -         -       none                  L SL
O2A1O1Ixp33   2         3       R L SL SRAM           L SL
O2A1O1Ixp5    2         3       R L SL SRAM           none
OAI21xp33     2         2       none                  L SL
OAI211xp5     3         2       R L SL SRAM           none
OAI22xp33     2         2       none                  L SL
OAI221xp5     3         2       R L SL SRAM           none
OAI222xp33    3         2       R L SL SRAM           L SL
OAI31xp33     2         3       R L SL SRAM           L SL
OAI31xp67     2         3       R L SL SRAM           none
OAI311xp33    3         3       R L SL SRAM           L SL
OAI32xp33     2         3       R L SL SRAM           L SL
OAI321xp33    3         3       R L SL SRAM           L SL
OAI322xp33    3         3       R L SL SRAM           L SL
OAI33xp33     2         3       R L SL SRAM           L SL
OAI331xp33    3         3       R L SL SRAM           L SL
OAI332xp33    3         3       R L SL SRAM           L SL
OAI333xp33    3         3       R L SL SRAM           L SL
============= ========= ======= ===================== ==============

The counts of banned cells in each flavour are given below. A cell
banned for both reasons is counted once in the last row.

======================================= == == == ====
Class                                   R  L  SL SRAM
======================================= == == == ====
xp33 drive                              0  30 30 0
three-stack AOI                         15 15 15 15
three-stack OAI                         13 13 13 13
three-stack A2O1A1I, A2O1A1O1I, O2A1O1I 4  4  4  4
Banned cells                            32 41 41 32
======================================= == == == ====

The synthesized netlist of the frozen RTL holds 231 banned instances
(AOI211x1 and AOI221x1, in RVT and LVT), and that of the RTL changed at
commit 3c1f4f3 holds 284. The flow's list of cells not to
use already excludes every xp drive.

Wire capacitance
----------------

The update raises the wire capacitance of M1 to M7 by 10% and leaves
their resistance unchanged. M8, M9 and the vias are unchanged. Both the
layer RC that the flow uses before extraction and the extraction rules
are derived.

The derived ``setRC.tcl`` multiplies the ``set_layer_rc`` capacitance of
M1 to M7 by 1.10. The kit gives M1 a placeholder capacitance of 1e-10,
which becomes 1.1e-10. The ``set_wire_rc`` values of signal and clock
wires are averages over the routing layers, and every signal and clock
wire of the block lies on M1 to M7, so their capacitance is raised by
1.10 as well. Via resistances are copied unchanged, and the kit's file
sets no value on M8 or M9.

The OpenRCX rules file holds, for each metal, tables named by the metal
and the layers around it (``OVER``, ``UNDER``, ``OVER k UNDER j``,
``DIAGUNDER`` and ``RESOVER``). Each row of a capacitance table gives the
distance to the neighbouring wire, the coupling capacitance to it, the
fringe capacitance and the resistance, per unit length. A ``RESOVER``
row holds neighbour distances and a resistance, and no capacitance.

A table belongs to the metal named first in its header, which is the
wire being extracted, whatever layer its neighbours are on. The coupling
and fringe columns of every capacitance table of metals 1 to 7 are
multiplied by 1.10, including the tables of an M7 wire under M8 and the
diagonal tables. Every table of metals 8 and 9 and of the pad layer
(metal 10) is copied unchanged, including M8 over M7. The distance and
resistance columns and every ``RESOVER`` table are copied unchanged, and
a zero stays zero. The capacitance between an M7 wire and an M8 strap is
therefore raised when the M7 wire is extracted, with the rest of that
wire, and M8 and M9 carry only power in this block.

Check
-----

The check script ``scripts/kit/check_kit.py`` (``make kit_check``) reads
the derived views beside the installed kit, prints the ratio of derived
to installed capacitance and resistance for each layer in both files,
and ends with ``KIT CHECK PASS`` or ``KIT CHECK FAIL`` and its first
reason. It passes only when all of the following hold:

* The capacitance ratio is 1.10 on M1 to M7 and on the signal and clock
  wire estimates, and 1.00 on every other layer, within 1e-6, in both
  files.
* Every resistance ratio is 1.00, every distance and every ``RESOVER``
  row is unchanged, and both rules files have the same tables.
* The ban list equals the set that the rule selects, recomputed from the
  Liberty by a second method (a symbolic sum of products and its minimal
  transversals).
* The xp33 names of the L and SL Liberty equal the xp33 macros of their
  LEFs.
* The depths from the Liberty equal those of the kit's transistor
  netlists (CDL) for every AOI, OAI, AO and OA cell in R, L and SL. The
  kit has no netlist of the SRAM flavour, whose depths rest on the
  Liberty alone.

On the installed kit the check reads as below.

=========== ============ ============ ============ ============
Layer       Layer RC     Layer RC     Rules        Rules
            capacitance  resistance   capacitance  resistance
=========== ============ ============ ============ ============
M1 to M7    1.10         1.00         1.10         1.00
M8, M9      not set      not set      1.00         1.00
Pad         not set      not set      all zero     all zero
V1 to V8    not set      1.00         no table     no table
Signal      1.10         1.00
Clock       1.10         1.00
=========== ============ ============ ============ ============

The stack depths of all 76 and-or cells of each of R, L and SL agree with
the transistor netlists. The check fails on the two deliberately broken
set-up scripts in ``tests/cases/``, one that raises M8 as well and one
that leaves out the multi-level and-or-invert gates.

Replacement of banned cells
---------------------------

Every banned instance of the frozen database is replaced by allowed
cells of the same function and flavour. A cell is allowed when it is
neither banned nor matched by the flow's list of cells not to use
(``dont_use_cells`` in ``flow/scripts/settings.tcl``). That list
excludes every xp drive, so no xp5 or xp67 cell is used either.

A banned cell is resized when its flavour holds an allowed cell of the
same name apart from the drive, with the same pins and the same
function. The smallest such cell is taken. Any other banned cell is
decomposed into the tree of allowed cells with the smallest total
Liberty area, and among trees of equal area the one with the fewest
cells. In the tree each input of the banned cell drives exactly one cell
pin and each cell output but the last drives exactly one pin, so every
input net keeps a load of one pin. The last cell drives the output net
of the banned cell.

The set-up script finds the trees by an exhaustive search from the
Liberty ``function`` of each banned cell. The inputs below one pin of
the root cell reach the output only through that pin, which makes them
a bound set of the function. The script tries every allowed cell as the
root, on every partition of the inputs into bound sets and with either
polarity of each block, and builds each block in the same way. An
inverter at the root is tried on the complement of the function. Each
chosen tree is simulated over every input value with the Liberty
functions, and the script stops if it differs from the banned cell. The
trees are written to ``build/kit/replacements.txt``, one banned cell to
a line with its new cells and their connections, for the ECO.

The replacement of every banned cell is given below. The table is
generated by ``scripts/kit/kit_setup.py`` (``build/kit/replacements.rst``)
and copied here unchanged. The arguments of each cell follow the name
order of its input pins, and the areas are in um2 per instance.

============= =========== ========= ================================================== ======= =============
Banned cell   Flavours    Rule      Replacement                                        Area    Replaced area
============= =========== ========= ================================================== ======= =============
A2O1A1Ixp33   R L SL SRAM decompose NAND2x1(AO21x1(A1, A2, B), C)                      0.08748 0.17496
A2O1A1O1Ixp25 R L SL SRAM decompose AOI21x1(AO21x1(A1, A2, B), C, D)                   0.13122 0.20412
AOI211x1      R L SL SRAM decompose NOR2x1(AO21x1(A1, A2, B), C)                       0.17496 0.17496
AOI211xp5     R L SL SRAM decompose NOR2x1(AO21x1(A1, A2, B), C)                       0.08748 0.17496
AOI21xp33     L SL        resize    AOI21x1(A1, A2, B)                                 0.07290 0.11664
AOI221x1      R L SL SRAM decompose INVx1(AO221x1(A1, A2, B1, B2, C))                  0.20412 0.18954
AOI221xp5     R L SL SRAM decompose INVx1(AO221x1(A1, A2, B1, B2, C))                  0.10206 0.18954
AOI222xp33    R L SL SRAM decompose INVx1(AO222x2(A1, A2, B1, B2, C1, C2))             0.14580 0.21870
AOI22xp33     L SL        resize    AOI22x1(A1, A2, B1, B2)                            0.08748 0.14580
AOI311xp33    R L SL SRAM decompose INVx1(OR3x1(AND3x1(A1, A2, A3), B, C))             0.10206 0.21870
AOI31xp33     R L SL SRAM decompose NOR2x1(AND3x1(A1, A2, A3), B)                      0.08748 0.17496
AOI31xp67     R L SL SRAM decompose NOR2x1(AND3x1(A1, A2, A3), B)                      0.18954 0.17496
AOI321xp33    R L SL SRAM decompose NOR2x1(AO32x1(A1, A2, A3, B1, B2), C)              0.11664 0.20412
AOI322xp5     R L SL SRAM decompose AOI21x1(C1, C2, AO32x1(A1, A2, A3, B1, B2))        0.13122 0.23328
AOI32xp33     R L SL SRAM decompose INVx1(AO32x1(A1, A2, A3, B1, B2))                  0.10206 0.16038
AOI331xp33    R L SL SRAM decompose INVx1(AO331x1(A1, A2, A3, B1, B2, B3, C1))         0.13122 0.18954
AOI332xp33    R L SL SRAM decompose INVx1(AO332x1(A1, A2, A3, B1, B2, B3, C1, C2))     0.14580 0.20412
AOI333xp33    R L SL SRAM decompose INVx1(AO333x1(A1, A2, A3, B1, B2, B3, C1, C2, C3)) 0.16038 0.21870
AOI33xp33     R L SL SRAM decompose INVx1(AO33x2(A1, A2, A3, B1, B2, B3))              0.11664 0.18954
INVxp33       L SL        resize    INVx1(A)                                           0.04374 0.04374
NAND2xp33     L SL        resize    NAND2x1(A, B)                                      0.05832 0.08748
NAND3xp33     L SL        resize    NAND3x1(A, B, C)                                   0.07290 0.16038
NOR2xp33      L SL        resize    NOR2x1(A, B)                                       0.05832 0.08748
NOR3xp33      L SL        resize    NOR3x1(A, B, C)                                    0.07290 0.16038
O2A1O1Ixp33   R L SL SRAM decompose NOR2x1(OA21x2(A1, A2, B), C)                       0.08748 0.18954
O2A1O1Ixp5    R L SL SRAM decompose NOR2x1(OA21x2(A1, A2, B), C)                       0.11664 0.18954
OAI211xp5     R L SL SRAM decompose INVx1(OA211x2(A1, A2, B, C))                       0.08748 0.16038
OAI21xp33     L SL        resize    OAI21x1(A1, A2, B)                                 0.07290 0.11664
OAI221xp5     R L SL SRAM decompose OAI21x1(A1, A2, OA21x2(B1, B2, C))                 0.10206 0.21870
OAI222xp33    R L SL SRAM decompose INVx1(OA222x2(A1, A2, B1, B2, C1, C2))             0.14580 0.21870
OAI22xp33     L SL        resize    OAI22x1(A1, A2, B1, B2)                            0.08748 0.14580
OAI311xp33    R L SL SRAM decompose INVx1(AND3x1(OR3x1(A1, A2, A3), B1, C1))           0.10206 0.21870
OAI31xp33     R L SL SRAM decompose NAND2x1(OR3x1(A1, A2, A3), B)                      0.08748 0.17496
OAI31xp67     R L SL SRAM decompose NAND2x1(OR3x1(A1, A2, A3), B)                      0.18954 0.17496
OAI321xp33    R L SL SRAM decompose INVx1(OA211x2(B1, B2, OR3x1(A1, A2, A3), C))       0.11664 0.24786
OAI322xp33    R L SL SRAM decompose OAI21x1(C1, C2, OA21x2(B1, B2, OR3x1(A1, A2, A3))) 0.13122 0.30618
OAI32xp33     R L SL SRAM decompose OAI21x1(B1, B2, OR3x1(A1, A2, A3))                 0.10206 0.20412
OAI331xp33    R L SL SRAM decompose INVx1(OA331x1(A1, A2, A3, B1, B2, B3, C1))         0.13122 0.18954
OAI332xp33    R L SL SRAM decompose INVx1(OA332x1(A1, A2, A3, B1, B2, B3, C1, C2))     0.14580 0.20412
OAI333xp33    R L SL SRAM decompose INVx1(OA333x1(A1, A2, A3, B1, B2, B3, C1, C2, C3)) 0.16038 0.21870
OAI33xp33     R L SL SRAM decompose INVx1(OA33x2(A1, A2, A3, B1, B2, B3))              0.11664 0.18954
============= =========== ========= ================================================== ======= =============

The frozen database holds only AOI211x1 and AOI221x1, and neither has
an allowed drive, since their xp5 drives are banned as well. AOI211x1
becomes AO21x1 driving NOR2x1, of the same area (0.17496 um2). AOI221x1
becomes AO221x1 driving INVx1, 0.01458 um2 smaller than the banned cell.

Banned instances of the frozen database
---------------------------------------

The frozen final database of run r12 holds 231 banned instances, the
same number as its synthesized netlist. The threshold swap after routing has moved
four of them to SLVT. The counts below are those of the banned instance
check on that database.

============ === == == =====
Cell         R   L  SL Total
============ === == == =====
AOI211x1     132 12 2  146
AOI221x1     52  31 2  85
All          184 43 4  231
============ === == == =====

ECO edits
---------

``flow/scripts/kit_edits.tcl`` applies the table to the routed frozen
database in the ECO round. It is sourced in OpenROAD after the database,
the Liberty, the parasitics and the constraints are read and incremental
global routing is started, so the router records every net that
changes. The caller sets ``block``, ``banned`` (the names of
``build/kit/banned_cells.txt``) and ``kit_report`` (the file of counts).
The script's own variables stay local to it.

The master of a resized instance is swapped. For a decomposed instance
the new cells are named after the banned instance with the suffixes
``_eco0``, ``_eco1`` and so on, from the inputs to the output, and the
internal nets with ``_eco_n0`` and so on. They are connected to the nets
of the banned instance, supplies included, and placed at its location
and orientation with the status PLACED. The banned instance is then
deleted. The new cells overlap until the legalization of the ECO round
moves them. The script stops if the table lists other cells than the ban
list, if a banned cell has no replacement, if a signal pin of a banned
instance is unconnected, or if a new name is already in use.

On a copy of the frozen final database the script reports the counts
below. It adds 231 instances and 231 nets, and the replaced logic takes
41.655 um2 instead of 42.894 um2.

======= ===== ======= ========== ===========
Flavour Found Resized Decomposed Cells added
======= ===== ======= ========== ===========
R       184   0       184        368
L       43    0       43         86
SL      4     0       4          8
======= ===== ======= ========== ===========

Banned instance check
---------------------

The check script ``scripts/kit/banned_instances.tcl`` counts the banned
instances of a database by class and flavour and lists them by cell. It
runs as below, or as ``make -f mk/kit.mk kit_banned KIT_DB=<database>``.

::

  TAE_DB=<database> TAE_BANNED=build/kit/banned_cells.txt \
    openroad -exit -no_init scripts/kit/banned_instances.tcl

A banned cell is counted as three-stack when its RVT cell is banned as
well, because the xp33 ban covers only LVT and SLVT, and as an xp33
drive otherwise. The check ends with ``BANNED CELLS PASS`` when no
banned instance is left. It ends with ``BANNED CELLS FAIL`` and exit
status 1 when one is left, giving the count and the first instance. It
also fails when the ban list is missing, empty or holds a line that is
not an ASAP7 cell name, when none of the listed cells is a master of the
database, and when the database cannot be read.

On the frozen final database, before the ECO, the check fails as below.

::

  Banned instances in 6_final.odb, 146 banned cells (114 in its libraries)
  Class                                           R      L     SL   SRAM  Total
  xp33 drive                                      0      0      0      0      0
  three-stack AOI                               184     43      4      0    231
  three-stack OAI                                 0      0      0      0      0
  three-stack A2O1A1I, A2O1A1O1I, O2A1O1I         0      0      0      0      0
  Banned instances                                                          231

  Master                          Count
  AOI211x1_ASAP7_75t_L               12
  AOI211x1_ASAP7_75t_R              132
  AOI211x1_ASAP7_75t_SL               2
  AOI221x1_ASAP7_75t_L               31
  AOI221x1_ASAP7_75t_R               52
  AOI221x1_ASAP7_75t_SL               2
  BANNED CELLS FAIL: 231 banned instances, first _055552_ AOI211x1_ASAP7_75t_R

On the copy edited by ``flow/scripts/kit_edits.tcl`` every count is 0
and the check ends with ``BANNED CELLS PASS``.

Kit update ECO
==============

The kit update comes in on the frozen final database, whose RTL, stage
scripts and tree stay as they are, so that ``make`` still rebuilds it.
``make eco`` takes a copy of it through the steps below, each of which
writes a database or a SPEF under ``build/eco``. Every wire is
extracted with the raised rules of section Kit update, in a session of
its own.

============================ ==============================================
Step                         Work
============================ ==============================================
``6_final_kit.spef``         frozen wires at the raised capacitance
``7_1_setup.odb``            banned instances replaced by
                             ``flow/scripts/kit_edits.tcl``, then setup
                             repair at SS, legalization with the unchanged
                             cells locked, incremental routes
``7_1_setup.spef``           its wires at the raised capacitance
``7_2_vt_setup.odb``         threshold swaps at SS on those wires
``7_3_hold.odb``             hold repair at FF, legalization, incremental
                             routes
``7_eco_final``              database, netlist, DEF, SPEF and GDS
============================ ==============================================

The rounds are those of section Timing closure, with the banned cells
added to the cells that repair must not use and the derived layer RC in
place of the kit's. The setup round times the new cells' nets without
wires, so paths through them come out slower once routed, by up to
30 ps in the trial of run r15. The threshold swaps on the routed round
mend them without new routing.

The ECO is judged by ``signoff run signoff/tae_eco.toml`` against the
same locked limits, with the derived extraction rules at SS, TT and FF.
Equivalence is proved against the frozen synthesized netlist. The
frozen table starts from the frozen final database and keeps the ports,
the pin shapes, the pin order, the outline, the clock tree, and the
wires of M8 and M9, which hold the power grid. The netlist and its
logic change where banned gates are decomposed and repair adds buffers,
and the placement and base layers where new cells are legalized and the
fill is placed again. The ECO's own goals follow from the counts of the
frozen database: at most 300 cells removed (231 banned instances of
the frozen RTL with 30% to spare, and 16 to spare for the 284 of the
RTL changed at commit 3c1f4f3), 900 added (two for each banned instance and up to 438
repair buffers), 600 start cells moved and 2,500 nets rerouted, about
4% of the nets. The banned instance check, the clock tree report with
the derived rules, the scan shift simulation and the final target check
run on the ECO database as well.

The ECO of release run r16 took 18 minutes on the frozen database of
the same run. The banned instance check found 231 instances (AOI211x1
and AOI221x1 in R, L and SL), and the edits decomposed each into two
allowed cells. The setup round added 470 cells, removed the 231, resized
one and rerouted 1,207 nets, and its detailed route ended with no
violation. The threshold swaps moved 266 cells to SLVT, and the hold
round found nothing under its 5 ps margin. No start cell moved. The
figures below are the project's single-corner timing and clock tree
report with the raised extraction rules, before the ECO on the frozen
database and after it.

=============================== ============ ============
Quantity                        Frozen       ECO
=============================== ============ ============
Banned instances                231          0
Setup WNS at SS                 +19.2 ps     +35.5 ps
Hold WNS at FF                  +6.9 ps      +6.9 ps
``clk`` insertion at SS         324.3 ps     324.1 ps
``clk`` skew at SS              67.1 ps      67.0 ps
``clk_reg`` insertion at SS     318.0 ps     318.0 ps
``clk_reg`` skew at SS          54.2 ps      54.2 ps
Placed cells                    62,094       62,333
SLVT cells                      352          624
=============================== ============ ============

The ECO of release run r25 of release 1.1 took 25 minutes on the frozen
database of the same run. The banned instance check found the same 231
instances, and the edits decomposed each into two allowed cells. The
setup round added 462 cells, removed the 231, resized two and rerouted
1,194 nets, and the hold round added one cell and rerouted two nets;
both detailed routes ended with no violation, and no start cell moved.
The SLVT cells went from 358 to 544, 1.0% of the cells. The figures
below are sign-off's, each database timed with its own extraction
rules, and the project's clock tree report at SS; the +10% row of the
frozen database is the ECO margin script's.

=============================== ============ ============
Quantity                        Frozen       ECO
=============================== ============ ============
Banned instances                231          0
Setup WNS at SS                 +38.1 ps     +38.1 ps
Setup WNS at SS, +10% wire cap. +23.1 ps
Hold WNS at FF                  +4.9 ps      +5.4 ps
``clk`` insertion at SS         319.0 ps     327.9 ps
``clk`` skew at SS              68.2 ps      71.8 ps
``clk_reg`` insertion at SS     305.7 ps     312.0 ps
``clk_reg`` skew at SS          39.2 ps      40.0 ps
Placed cells                    56,322       56,554
SLVT cells                      358          544
=============================== ============ ============

The ECO of release run r28 of release 1.2 ran on the frozen database of
the changed RTL. The banned instance check found 284 instances, and the
edits decomposed each into two allowed cells. The setup round added 572
cells, removed the 284, resized six and rerouted 1,500 nets, and the
hold round added one cell and rerouted two nets. Both detailed routes
ended with no violation, and no start cell moved. The threshold swaps
moved 497 cells to SLVT, 1.4% of the cells. The figures below are
sign-off's and the project's clock tree report at SS, as above.

=============================== ============ ============
Quantity                        Frozen       ECO
=============================== ============ ============
Banned instances                284          0
Setup WNS at SS                 +39.6 ps     +37.5 ps
Setup WNS at SS, +10% wire cap. +13.5 ps
Hold WNS at FF                  +5.7 ps      +5.1 ps
``clk`` insertion at SS         320.8 ps     329.7 ps
``clk`` skew at SS              58.7 ps      61.5 ps
``clk_reg`` insertion at SS     296.7 ps     302.9 ps
``clk_reg`` skew at SS          31.9 ps      32.5 ps
Placed cells                    56,684       56,973
=============================== ============ ============

The frozen database of release 1.2 loses 26.1 ps of setup at SS with
10% more wire capacitance, against 15.0 ps in release 1.1. The paths
behind the larger loss were not read. The ECO repairs them at the raised
capacitance.
