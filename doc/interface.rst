=====================================
Trumpeter-TAE interface specification
=====================================

.. sectnum::

Trumpeter-TAE watches one 256-bit probe word per core cycle, evaluates
sixteen predicates on it and steps ``N_ENGINES`` one-hot automata (6 in the
delivered configuration). Accepts and failures drive eight cross-trigger
outputs, freeze a 512-entry probe history and write event records that
software reads over a 32-bit AXI4-Lite slave. This document specifies what
is seen at the ports and registers. Internal structure is in the
implementation plan.

Ports
=====

All ports are listed below. Directions are seen from the block. Every
input is sampled on a rising edge, and every output changes only after a
rising edge.

============================ ===== ====== ========= ==========================================
Port                         Dir   Width  Clock     Function
============================ ===== ====== ========= ==========================================
``clk``                      in    1                core clock, 900 MHz
``rst_n``                    in    1      async     core-domain reset, active low
``reg_rst_n``                in    1      async     register-domain reset, active low
``probe_data``               in    256    ``clk``   probe word
``probe_valid``              in    1      ``clk``   probe word is a sample
``probe_time``               in    48     ``clk``   SoC timestamp of the probe word
``xtrig_in``                 in    8      ``clk``   cross-trigger inputs from neighbours
``xtrig_out``                out   8      ``clk``   cross-trigger outputs
``s_axi_awaddr``             in    12     reg       write address
``s_axi_awvalid``            in    1      reg
``s_axi_awready``            out   1      reg
``s_axi_wdata``              in    32     reg       write data
``s_axi_wstrb``              in    4      reg       byte strobes
``s_axi_wvalid``             in    1      reg
``s_axi_wready``             out   1      reg
``s_axi_bresp``              out   2      reg       ``00`` OKAY or ``10`` SLVERR
``s_axi_bvalid``             out   1      reg
``s_axi_bready``             in    1      reg
``s_axi_araddr``             in    12     reg       read address
``s_axi_arvalid``            in    1      reg
``s_axi_arready``            out   1      reg
``s_axi_rdata``              out   32     reg       read data
``s_axi_rresp``              out   2      reg       ``00`` OKAY or ``10`` SLVERR
``s_axi_rvalid``             out   1      reg
``s_axi_rready``             in    1      reg
``s_axi_phase``              out   1      ``clk``   register clock phase
``test_mode``                in    1      static    0 in functional mode
``scan_en``                  in    1      ``clk``   scan shift enable, 0 in functional mode
``scan_in``                  in    8      ``clk``   scan chain inputs
``scan_out``                 out   8      ``clk``   scan chain outputs
============================ ===== ====== ========= ==========================================

The "reg" clock is the register clock ``clk_reg``, which the block makes
from ``clk`` (section 2). The AXI master must be clocked in phase with it.

Clocks and phase
================

``clk_reg`` is ``clk`` divided by two inside the block. It rises on every
second rising edge of ``clk`` and is high for a quarter of its period.
``s_axi_phase`` is high in exactly those core cycles that end with a rising
edge of ``clk_reg``, so the master's clock edge is the rising edge of
``clk`` that follows a cycle with ``s_axi_phase`` high. The phase after a
reset is not fixed, and ``s_axi_phase`` is the only reference for it.

In the text below, core edges are numbered in core cycles and "register
edge" means a rising edge of ``clk_reg``. Every register edge is also a
core edge.

The divider stops only while both domains are held in reset. It then holds
``clk_reg`` low and ``s_axi_phase`` low. A reset of either domain alone
leaves ``clk_reg`` running.

Resets
======

Each domain has its own reset input. Assertion is asynchronous at the pin
and takes effect at the next edge of the domain's clock. Release passes a
two-stage synchronizer.

========================== ========================================================
Event                      Timing
========================== ========================================================
``rst_n`` falls            the core domain is in reset from the first core edge
                           after the fall
``rst_n`` rises            the core domain is in reset up to and including the
                           third core edge after the rise, and runs normally
                           from the fourth
``reg_rst_n`` falls        the register domain is in reset from the first
                           register edge after the fall
``reg_rst_n`` rises        the register domain is in reset up to and including
                           the third register edge after the rise. The first
                           AXI handshake can complete on the fourth
========================== ========================================================

While both resets are held, ``clk_reg`` stops. The register domain then
leaves reset on the third register edge after both resets have been
released. Until the first register edge after such a stop, the core
takes no command from the register domain, because the register
domain's command registers keep their previous contents (at power-up,
any value) while ``clk_reg`` is stopped. While both domains are in reset, both FIFO pointers, the drop count
and its flags clear, so the FIFO leaves reset empty with no drops
reported.

The table below gives what each reset alone does. Registers not named keep
their contents.

+-------------------------------------+-----------------------------------------------------------+
| Core reset alone                    | Register reset alone                                      |
+=====================================+===========================================================+
| capture stage, predicate pipeline,  | AXI slave: held addresses, data and responses are         |
| engine states and counters are      | dropped, ``HIST_ADDR`` is cleared. A write performed on   |
| cleared                             | the first register edge of the reset takes effect, and    |
|                                     | its response is dropped                                   |
+-------------------------------------+-----------------------------------------------------------+
| every engine is disarmed, and       | FIFO read side: the read pointer follows the write        |
| event-triggered loads are disabled  | pointer, so the FIFO is empty when the reset ends         |
+-------------------------------------+-----------------------------------------------------------+
| history write index, freeze state   | records in the FIFO when the reset starts, and records    |
| and pending history reads are       | produced during it, are counted as dropped by the core    |
| cleared                             | domain, with their flags                                  |
+-------------------------------------+-----------------------------------------------------------+
| load sequencer, pending load and    | the core domain keeps capturing, evaluating and           |
| waiting row commit are cleared      | triggering                                                |
+-------------------------------------+-----------------------------------------------------------+
| FIFO write side: the write pointer  | staging words keep their contents                         |
| follows the read pointer, and the   |                                                           |
| records lost are added to the drop  |                                                           |
| count of the next record, and their |                                                           |
| load and freeze flags to its lost   |                                                           |
| flags                               |                                                           |
+-------------------------------------+-----------------------------------------------------------+
| ``xtrig_out`` is low                | ``s_axi_bvalid`` and ``s_axi_rvalid`` are low             |
+-------------------------------------+-----------------------------------------------------------+
| ``s_axi_awready``, ``wready`` and   | all three ``s_axi_*ready`` outputs are low                |
| ``arready`` are low                 |                                                           |
+-------------------------------------+-----------------------------------------------------------+

Configuration registers, the scenario store and the probe history contents
have no reset. Staging words keep their contents through either reset.

The AXI slave accepts no transfer while either domain is in reset. A write
or read that was accepted before a core reset and still waits for the core
domain completes with SLVERR (read data 0). These are ``COMMIT`` and the
``HIST_DATA`` reads. ``LOAD`` and ``HIST_CTRL`` complete at once with
OKAY, and do nothing if the core domain is in reset on the core edge
after their perform edge.

Probe port
==========

The probe word, its valid bit, its timestamp and ``xtrig_in`` are sampled
together on every core edge. A word with ``probe_valid`` high is a sample.
Every sample is written to the probe history unless the history is frozen.
A sample is evaluated by the engines unless a scenario load makes it not
valid for evaluation (section 8). Engines step only on evaluated samples.

One probe word is taken on every core edge, with no back-pressure, which is
256 bits at 900 MHz (230.4 Gb/s).

Cross-trigger inputs
--------------------

A predicate can watch one ``xtrig_in`` bit in place of a probe field. A
pulse on ``xtrig_in[k]`` is held until an evaluated sample has seen it,
then cleared unless the input is still high. Exactly, the value seen by the
sample taken on edge n is ``xtrig_in`` taken on edge n, ORed with the
values taken on every edge since the last evaluated sample. A core reset
clears the held bits.

Cross-trigger outputs
---------------------

``xtrig_out`` is registered. The value produced by the sample taken on
core edge n appears after core edge n+4, for exactly one cycle, so the
trigger latency from probe pin to cross-trigger pin is five core cycles.
In every other cycle the output carries the next sample's value, or 0 where
no evaluated sample produced a trigger.

``xtrig_out[k]`` is the OR over every engine of its accept mask bit k when
it accepts and its fail mask bit k when it fails, on that sample.

Automaton engines
=================

Each engine holds a 32-state active vector A. The following rules apply on
every evaluated sample, in which every state uses the predicate bits of
that sample and the active vector left by the previous evaluated sample.
An engine that is not armed, or is held by a load, keeps A at 0 and reports
nothing.

State i has the fields of its state entry (section 7.1). Its predicate value is
p = pred[``psel``]. A state is set after the sample if p holds and one of
the following holds:

- ``start`` is 1;
- ``pred_en`` is 1, i is above 0, state i-1 was set and its exit is open;
- ``self_en`` is 1, state i was set and its self-loop is open;
- ``jump`` differs from i, state ``jump`` was set and its exit is open.

Every other state clears. A state's accept flag makes the engine accept on
every evaluated sample after which that state is set. Its fail flag makes
the engine fail in the same way.

Counters
--------

Each engine has two counters. A counter is enabled when its maximum is not
0, and is bound to one state B. Its count m is the number of evaluated
samples since B was entered, so m is 1 on the first sample after the
entry. B is entered on a sample after which it is set by its start flag,
its predecessor or its jump source, whether or not it was already set, and
the count then restarts. When B stays set only through its self-loop the
count goes on.

For an enabled counter with minimum MIN, maximum MAX and exit predicate X,
on a sample with B set before it:

- B's exits (its successor's ``pred_en`` edge and every jump from B) are
  open only while MIN <= m <= MAX;
- B's self-loop is open only while m < MAX and not (m >= MIN and X holds);
- the engine fails on the sample with m = MAX when X does not hold.

X is ignored before the minimum. Inside the window it clears B without a
failure. Two enabled counters bound to one state both apply.

A second request that enters B while it is set restarts the count, so
requests that overlap in one counted state are not told apart. A window
short enough to unroll into states avoids this, since every state has its
own accept and fail flags.

As an example, "ack must follow req by 50 to 100 samples" is state 0
(``start``, predicate req), state 1 (``pred_en``, ``self_en``, an
always-true predicate, counter with MIN 49, MAX 99 and X ack) and state 2
(``pred_en``, predicate ack, ``accept``). State 1 is entered on the sample
after req, so m = 49 falls on the sample 50 after req.

Predicates
==========

Sixteen predicates are evaluated on every probe word. For predicate p with
the fields of table 7.2, the field f is chosen as follows:

- ``source`` 0: bytes ``offset`` to ``offset``\ +3 of the probe word, with
  byte 0 at bits 7:0 and the lowest byte least significant. Offsets above
  28 act as 28.
- ``source`` 1: bit 0 is the held cross-trigger input
  ``xtrig_in[offset[2:0]]`` (section 4.1) and bits 31:1 are 0.

With g = f AND ``mask``, the result r is g = ``op_a`` for operation
``equal`` and ``op_a`` <= g <= ``op_b`` (unsigned) for ``range``. The
predicate bit is r XOR ``invert``. A predicate with ``mask`` 0, ``op_a`` 0
and operation ``equal`` always holds.

Scenario image
==============

A scenario is an image of 8,192 bits that holds the whole program: every
engine, every predicate and the history and load fields. The scenario
store holds eight images. Image bit b lives in macro b / 2048, row
8k + (b / 256) mod 8 for scenario k, and column b mod 256. Staging word w
holds columns 32w to 32w+31.

The west half (bits 0 to 4095, macros 0 and 1) holds engines 0 to
NW-1, with NW = (``N_ENGINES`` + 1) / 2 rounded down, and then predicates
0 to 7. The east half (from bit 4096, macros 2 and 3) holds engines NW to
``N_ENGINES``-1, predicates 8 to 15 and the control fields. The table
below gives the base bit of each group.

================================ =====================================
Group                            Base bit
================================ =====================================
engine e, e < NW                 530 e
predicate p, p < 8               530 NW + 104 p
engine e, e >= NW                4096 + 530 (e - NW)
predicate p, p >= 8              4096 + 530 (``N_ENGINES`` - NW) + 104 (p - 8)
control fields                   4096 + 530 (``N_ENGINES`` - NW) + 832
================================ =====================================

At 6 engines the image uses 4,872 bits, and at 12 it uses 8,052. Bits
that no group uses are not stored.

Engine image
------------

An engine takes 530 bits, as below (offsets from its base).

======== ============ ===========================================
Offset   Field        Content
======== ============ ===========================================
14 i     state i      32 state entries of 14 bits, below
448      counter 0    33 bits, below
481      counter 1    33 bits
514      accept mask  8 bits: ``xtrig_out`` bits driven on accept
522      fail mask    8 bits: ``xtrig_out`` bits driven on fail
======== ============ ===========================================

A counter entry holds the fields below.

======== ======= ============================================
Bits     Field   Content
======== ======= ============================================
4:0      bound   state B
16:5     min     MIN
28:17    max     MAX, 0 disables the counter
32:29    exit    predicate index of X
======== ======= ============================================

A state entry holds the fields below.

======== ========== ===============================================
Bits     Field      Content
======== ========== ===============================================
3:0      psel       predicate index
8:4      jump       jump source state, its own index for none
9        pred_en    state i-1 is a source
10       self_en    state i itself is a source
11       start      sets on its predicate alone
12       accept     engine accepts while set
13       fail       engine fails while set
======== ========== ===============================================

Predicate image
---------------

A predicate takes 104 bits, as below.

======== ========== ================================================
Bits     Field      Content
======== ========== ================================================
4:0      offset     byte offset, or ``xtrig_in`` index for source 1
36:5     mask       field mask
68:37    op_a       equality operand or range low bound
100:69   op_b       range high bound
101      range      0 equal, 1 range
102      invert     invert the result
103      source     0 probe field, 1 ``xtrig_in`` bit
======== ========== ================================================

Control fields
--------------

The control fields take 28 bits, as below.

======== ============= =================================================
Bits     Field         Content
======== ============= =================================================
7:0      freeze_mask   trigger channels that freeze the history
16:8     freeze_post   samples kept after the freezing sample, 2 to 511
24:17    load_mask     trigger channels that start an event load
27:25    load_next     scenario that an event load loads
======== ============= =================================================

A trigger channel is one bit of the value that a sample drives onto
``xtrig_out``. ``freeze_post`` values of 0 and 1 act as 2.

Scenario store and loads
========================

Software writes a scenario row by row. It writes the eight staging words
and then ``COMMIT`` with the macro and row. The row is written from the
staging words, and the write response of ``COMMIT`` is held until the row
is written, so the staging words can be written again after that
response.

A load copies scenario k into the configuration registers in eight
consecutive core cycles. A load is commanded by a write to ``LOAD``, or by
an event load: a sample whose trigger channels meet ``load_mask`` requests
a load of ``load_next``. Event loads are disabled after a core reset until
the first load commanded over AXI has started.

With a load starting on core edge Ls, the samples taken on edges Ls-2 to
Ls+9 are not evaluated. The samples taken up to edge Ls-3 are evaluated by
the old program, and those from edge Ls+10 by the new one. Every engine is
armed from the end of the load. The engines report nothing from the old
program after edge Ls+1, and the load is marked by a record (section 10)
with the new scenario number.

A load commanded by a ``LOAD`` write performed on register edge W starts
on core edge W+2 when the store is idle. An event load requested by the
sample taken on core edge n starts on edge n+5 when the store is idle.

Requests that meet on the store are resolved as below.

==================================== ==================================================
Case                                 Outcome
==================================== ==================================================
load requested during a load         held as the one pending load. A later request
                                     replaces it. It starts when the running load and
                                     any waiting commit are done, on edge Ls+9 of the
                                     running load, or on Ls+10 when a commit takes the
                                     store on Ls+9
commit during a load                 waits until the load ends, then is written at once,
                                     ahead of a pending load. It waits at most 9 core
                                     cycles
commit and load requested while      the commit is written first, and the load starts
the store is idle                    on the next core cycle
a second commit while one waits      not possible: the first ``COMMIT`` write has not
                                     had its response
a ``LOAD`` command and an event load the command is taken and the event load is dropped
on one core edge
==================================== ==================================================

A ``COMMIT`` performed on register edge W takes the store on core edge W+1
if it is idle, or on edge Ls+8 of a running load, and writes its row on
the next core edge. Every load that starts after the edge on which the
commit takes the store reads the new row. The response comes on register
edge W+4 with the store idle, and by edge W+10 behind a running load.

Probe history
=============

The history keeps the last 512 samples. Every sample gets the next index
(0 to 511, wrapping) when it is written. While the history records, every
sample is written, including samples during a load.

A freeze starts on a sample whose trigger channels meet ``freeze_mask``
while the history records. The history then keeps writing until it has
written ``freeze_post`` samples after the freezing sample, and stops. It
stays frozen until software writes ``HIST_CTRL``, and then records again
from the next index. Freeze requests while the history is freezing or
frozen are ignored. A ``HIST_CTRL`` write ends a freeze in either state.
Only a sample that the history writes while it records, and not as one
of the samples kept after a freezing sample, can start a freeze, and only
if the history still records when its decision takes effect, on core edge
n+5 for the sample taken on edge n. A ``HIST_CTRL`` performed on register
edge W takes effect on core edge W+1. Every sample from the one taken on
that edge is written, and a decision on edge W+1 is judged against the
state before the ``HIST_CTRL``.

A sample that is not written (while the history is frozen) carries the
next write index in its event record.

An entry is read over ``HIST_ADDR`` and ``HIST_DATA0`` to ``HIST_DATA7``.
A read of an entry that is being written in the same cycle is not
possible, because writes alternate between two banks and a read waits at
most one cycle for its bank. Reading an entry while the history records
returns the entry as it is at the read, which can be a newer sample. A
``HIST_DATA`` read uses ``HIST_ADDR`` as it is after the register edge of
its address handshake.

Event records and FIFO
======================

The event FIFO holds 128 records of 128 bits. One record is written for
each evaluated sample on which any engine accepts or fails, holding the
accept and fail vectors of every engine, and one for each load. The
records keep the order of their samples.

A record holds the fields below. Word w of a record (``EVENT``\ w) is bits
32w+31 to 32w.

========== =============== =====================================================
Bits       Field           Content
========== =============== =====================================================
11:0       accept          bit e: engine e accepted on the sample
23:12      fail            bit e: engine e failed on the sample
71:24      time            ``probe_time`` of the sample
80:72      index           history index of the sample
83:81      scenario        last scenario whose load started before the sample
84         load            this record marks a load. ``scenario`` is the new one
85         freeze          this sample started a history freeze
86         lost_load       a dropped record marked a load
87         lost_freeze     a dropped record started a freeze
103:88     dropped         records dropped since the previous written record,
                           saturating at 65,535
127:104    reserved        0
========== =============== =====================================================

A load record has ``accept`` and ``fail`` 0. Its ``time`` and ``index``
belong to the sample taken on edge Ls-2 (for a word that is not a sample,
its ``probe_time`` and the next write index), which is the first that the
old program does not evaluate.

When the FIFO holds 128 records, new records are dropped and counted, and
``lost_load`` and ``lost_freeze`` collect their flags. The next record
written carries the count and the flags, which then clear.

Software reads the front record as ``EVENT0`` to ``EVENT3``. Reading
``EVENT3`` pops it. Reading an ``EVENT`` word while the FIFO is empty
returns 0 and pops nothing.

Register map
============

The registers are mapped in a 4 KB window. Every register is 32 bits wide
and word aligned. Bits not listed read 0.

========= ============== ====== ==========================================================
Address   Name           Access Content
========= ============== ====== ==========================================================
0x000     ID             RO     [31:16] 0x7AE1, [15:8] 0x01, [7:0] ``N_ENGINES``
0x004     LOAD           WO     [2:0] scenario to load
0x008     STATUS         RO     [2:0] scenario of the last load started, 0 after a
                                core reset, [3] loading, [4] load pending, [5] engines armed, [6] event loads
                                enabled, [7] commit waiting, [15:8] FIFO occupancy
                                (0 to 128), [16] history freezing, [17] history frozen
0x00C     HIST_CTRL      WO     [0] 1 ends a freeze
0x010     HIST_STATUS    RO     [8:0] next write index, [24:16] index of the freezing
                                sample, [28] freezing, [29] frozen
0x014     HIST_ADDR      RW     [8:0] history entry to read, reset 0
0x020     HIST_DATA0-7   RO     word w (at 0x020 + 4w) holds bits 32w+31 to 32w of the
                                entry at ``HIST_ADDR``
0x040     STAGE0-7       RW     staging word w at 0x040 + 4w
0x060     COMMIT         WO     [5:0] row, [7:6] macro. Writes the staging words to
                                that row
0x070     EVENT0-3       RO     word w of the front record at 0x070 + 4w. Reading
                                ``EVENT3`` pops
========= ============== ====== ==========================================================

``STAGE`` words and ``HIST_ADDR`` honour the byte strobes. ``LOAD``,
``HIST_CTRL`` and ``COMMIT`` act on a write with ``wstrb[0]`` set, and a
write without it completes with OKAY on its perform edge and does
nothing. A write to a
read-only or unmapped address and a read of an unmapped address complete
with SLVERR and do nothing, and the read returns 0. An address whose bits
1:0 are not 0 is unmapped. A read of a write-only register returns 0 with
OKAY.

AXI4-Lite slave
===============

The slave takes one write and one read at a time. The write address and
write data channels are accepted independently. ``s_axi_awready`` is high
while no write address is held and neither domain is in reset, and
``s_axi_wready`` in the same way for write data. ``s_axi_arready`` is high
while no read is held and neither domain is in reset. A held address or
data item is released by the handshake of its response, and the ready
signal rises right after that edge.

A write is performed on the first register edge after both its address and
its data are held. For every register but ``COMMIT``, ``s_axi_bvalid``
rises on that edge. A read of a local register (every register except
``HIST_DATA`` and ``EVENT``) returns data with ``s_axi_rvalid`` on the
register edge after its address handshake. ``EVENT`` reads take one more
register edge, and ``HIST_DATA`` reads up to eight more.

The outcome where a read and a write meet on one register is fixed. A read
whose address handshake is on an edge before the one on which the write is
performed returns the old value, and one whose handshake is on that edge
or later returns the new value. A read whose data is taken on register
edge D shows what the core domain has done up to core edge D-1
(``STATUS``, ``HIST_STATUS`` and the event FIFO). An ``EVENT`` read takes
the front record on the register edge after its address handshake, and a
read of ``EVENT3`` pops it on that edge.

The core domain changes those values on the core edges below.

=================================================================== =========================================
Event                                                               Core edge
=================================================================== =========================================
sample taken on edge n written to the history                       n+2
freeze started by the sample of edge n: freezing, freeze index      n+5
history frozen                                                      the edge that writes the last kept
                                                                    sample, or n+5 if it is already written
load starting on Ls: ``STATUS[2:0]``, [3] set, [6] set              Ls
end of that load: ``STATUS[3]`` clear, [5] set                      Ls+9
load that has to wait: ``STATUS[4]`` set, and clear                 the edge on which it would have started,
                                                                    and its own Ls
``COMMIT`` performed on W that waits: ``STATUS[7]`` set, and clear  W+1, and the edge on which it takes the
                                                                    store
record of the sample of edge n written to the FIFO                  n+5 (a load record on Ls+3)
core reset: all that it clears is cleared                           by its third core edge
=================================================================== =========================================

Test ports
==========

In functional mode ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is not read. In shift mode both are 1, ``clk`` runs at 100 MHz,
every clock gate is open, ``clk_reg`` equals ``clk``, and ``rst_n`` and
``reg_rst_n`` reach the registers without their synchronizers. The eight
scan chains shift on every core edge from ``scan_in[c]`` to
``scan_out[c]``. Each chain inverts its data once for each flip-flop,
because the scan flip-flops have only an inverted output. ``scan_out`` is 0
in the RTL, before the chains are stitched. In the layout each
``scan_out[c]`` is the output of the last flip-flop of chain c, so in
functional mode its value is not specified.
