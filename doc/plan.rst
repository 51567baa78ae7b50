Sulmona-PFC plan
================

Sulmona-PFC is the receive side of an eight-port 100GbE group. Every port
packs its received frames into 128-byte cells, keeps them in 64 KB of SRAM in
one linked list per priority, decides admission per priority, and asks the
transmit MAC for IEEE 802.1Qbb pause frames before a lossless priority runs
out of headroom. A deficit round-robin scheduler drains the queues toward the
switch fabric as the fabric returns credits. The block runs at 850 MHz on
ASAP7, and sixteen copies serve a 12.8 Tb/s switch.

What the block shows at its pins and in its registers is specified in the
Sulmona-PFC interface, and what chip integration needs in the Sulmona-PFC
integration notes.

Levels
------

The block has two levels. The partition ``pfc_port`` carries one port and
holds sixteen ``fakeram_256x128`` and two ``fakeram7_256x32``. It is hardened
once and placed eight times, all at orientation R0. The top ``sulmona_pfc``
holds the register slave, the schedulers, the credit table and the other
shared logic, and instantiates the partitions as ``u_port0`` to ``u_port7``.
The first plan counted about 24,000 instances in a partition and 15,000 in
the top's own logic, about 207,000 in all. The trial netlist is more than
twice that, and its figures replace the estimate:

===============================  ===========  ========  =======  ==============
Level                            Cells        Taps      Flops    Cell area (um2)
===============================  ===========  ========  =======  ==============
``pfc_port``, each of eight      54,322       8,534     7,095    7,227
``sulmona_pfc``, own logic       43,794       6,989     5,521    6,305
Whole block, placed              478,370      75,261    62,281   64,121
===============================  ===========  ========  =======  ==============

So the block has about 554,000 placed instances and 144 SRAMs. Most of the
growth is in logic the function needs and the first count left out: the
register map (per priority eight configuration registers and four 32-bit
counters, about 15,700 cells in ``port_regs``), the exact one-cycle admission
(9,200), and the dequeue and link manager pipelines that hold line rate for
every frame of 64 bytes and more (10,200 and 9,800). ASAP7's cells are small,
so a register-heavy design counts many of them per function.

The figures come from the partition's placement on the trial netlist and the
top's placement with a provisional partition abstract, and are kept in the
runs record.

The buffer depth barely moves these counts. Depths from 384 to 512 cells use
the same sixteen data macros (row ``c div 2`` stays below 256) and the same
9-bit cell numbers, and a depth of 640 would need 320 rows, which the
256-row macros don't have. Synthesized with 384 cells (run ``p384-synth``),
the partition has 54,662 standard cells against 54,386 with 512, or 43,173
against 43,095 without buffers, inverters and ties, and 7,127 flops at both
depths. The smaller buffer saves nothing, and we keep the planned 512 cells.

Data flow in a partition
------------------------

Cells and banks
~~~~~~~~~~~~~~~

A beat from the MAC carries up to 16 bytes. ``rx_ingress`` registers it beside
the pins and checks the order of start and end of frame. ``cell_writer`` packs
two beats into a 256-bit word and writes it, or writes a half-filled word at
once when the frame ends. Four words make a 128-byte cell, so a frame of
``n`` bytes takes ``ceil(n/128)`` cells.

The buffer holds 512 cells in eight banks. A bank is a pair of
``fakeram_256x128`` macros, one for bits 127:0 and one for bits 255:128, so a
bank stores one 256-bit word per row. Word ``w`` (0 to 3) of cell ``c`` goes
to bank ``4*(c mod 2) + w`` at row ``c div 2``. The four words of a cell
therefore sit in four different banks, and consecutive cells use the two
halves of the bank set in turn. For example, cell 37 puts its words in banks
4 to 7 at row 18.

In one cycle one write and one read can proceed in two different banks. When
both want the same bank, the write wins and the read waits. The read side runs
ahead into an eight-beat egress buffer, and every word read gives two beats, so
it has the bandwidth to make up a lost cycle. Eight beats cover the four-cycle
refill loop and one cycle lost to a write.

A read of a word loses at most one cycle to writes. Two writes fall in
consecutive cycles only when the second holds a single last beat, which is
either the same frame's next word, in another bank, or a frame of one beat.
``cell_writer`` puts a frame of one word (at most 32 bytes) in word 1 of its
cell instead of word 0 whenever the read wants word 0's bank in that cycle, so
such a write never takes the read's bank, and a read refused in one cycle is
granted in the next. The commit carries the chosen word in its second-cell
field, which a one-cell frame does not otherwise use, and ``dequeue`` starts
the frame's read at that word.

Link words and free lists
~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell has a 32-bit link word that holds its next pointer, an end marker
and its byte count, and in the first cell of a frame the frame's length. The
link words of even cells are in one ``fakeram7_256x32`` and those of odd
cells in the other, and each link memory does one access per cycle.

Free cells are chained through the same link words in two free lists, one
per parity. A free list holds its cells in pairs: one link word names the
next pair's first cell and the pair's second cell, so a pop brings two cells
for one read and a spill writes two for one write. ``link_manager`` hands
cells out from a register cache of free cells per parity. It takes a cell of
the parity that has two or more free cells more than the other, alternates
while the two are level, and takes the other parity only when one cache is
empty. A released cell goes back into the cache of its own parity. The free
lists in link memory are touched only when a cache runs low or overflows, so
the read latency of a pop is hidden. Frames of a priority are linked through
their first cells, and each priority keeps its last frame's link word in
registers until the next frame arrives. A frame that loses admission part
way is dropped whole, and its stored cells are walked back one at a time,
each to the cache of its own parity. Dropped frames wait for the walker in a
single chain: the link word of each frame's last cell names the next dropped
frame, its second cell, its cell count and its priority. A drop therefore
costs one link write and never waits for room, and allocation stops only
when no cell is free.

Admission
~~~~~~~~~

``admission`` counts in cells, per priority. A new cell is admitted against
the guaranteed minimum first, then against the shared threshold, and for a
lossless priority against its headroom. The rules are given in the
Sulmona-PFC interface, Admission.

The counters absorb the allocation and up to two releases (a sent cell and a
dropped frame's cell) of the same cycle for every priority, and compare
against the threshold registered in the previous cycle.
This loop is one cycle by design. A pipelined count would let cells in past
the threshold for as many cycles as the pipeline is deep, so the loop is
placed and timed as one piece in the middle band, next to ``rx_ingress``.

Pause
~~~~~

``pause_gen`` keeps XOFF or XON per lossless priority. XOFF is raised when a
priority's shared use reaches its threshold. XON is raised when the use falls
below the threshold by the hysteresis and none of the priority's headroom is
in use, or when its occupancy falls to its guaranteed minimum, so every XOFF
starts with the whole headroom free. A request carries the class-enable
vector and eight 16-bit pause times, and is repeated before it expires. The
watchdog counts pause quanta while a priority is held off. When it expires,
the priority is released, its arrivals are dropped until its queue is empty,
and an interrupt is raised. The latency of the path from the cell that
crosses to the request is budgeted in `Pause latency`_.

Dequeue, grants and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frames become visible to the scheduler only when complete. Each partition
reports on ``qstat_`` which priorities have a complete frame and how many
cells the head frame takes. The top's ``drr_scheduler`` issues a grant
(priority, cells, bytes) that covers many frames. Its cells are reserved from
the priority's fabric credits in ``credit_table`` and its bytes from the
priority's deficit. The top issues at most two grants per port that the port
has not yet answered.

``dequeue`` keeps the two grants in a FIFO and executes them in order. It
starts a frame only when the rest of the grant covers the frame's cells and
bytes, so a frame never stops part way for lack of credit. It follows the list
one cell ahead of the reads, reads the words into an egress buffer, hands
the beats from its egress register to the top's fabric slice, frees every
cell once its last word is read, and reports on ``deq_done_`` what the grant
used. The top refunds the rest. The loop from a grant to its completion and
the next grant is eight to ten cycles, which costs no bandwidth because a
grant covers many frames.

A ``CREDIT`` write has to reach the grants that the port already holds, and
we send it down the grant path, so the partition keeps its pins. The credit
table clears the count, and the port's scheduler sends a grant of zero bytes
for that priority, carrying the written value. A real grant never has zero
bytes, since a priority without deficit or quantum is not picked. ``dequeue``
takes it as a revoke: the priority's grant in service and any queued behind
it get no cells left, so they start nothing more. ``dequeue`` keeps, per
priority, the cells of frames it has started that have not yet left
(``in_flight``, at most 225), and it tracks the cells still to leave of the
one frame on ``fab_tx_`` (``tx_left``), which needs the frame's cell count to
travel with its first beat through the read pipeline and the egress buffer.
Two cycles after the revoke, once the last frame that the revoked grant could
start is counted, it answers on ``deq_done_``. If the written value covers
``in_flight``, the answer is the written value less ``in_flight``. Otherwise
the answer is the written value less the frame on ``fab_tx_`` (floored at 0),
and the priority is held while it has any other started frame. A grant
ending in that cycle reports a cycle later. The scheduler knows the answer by
its fixed latency (six cycles from the table's write to ``done_valid_q``) and
its priority by ``deq_done_prio``, adds it to the count like a refund without
touching the deficit, and drops the unused cells of every grant that it had
queued for that priority when the write came. The bridge's handshake keeps
register accesses well over seven cycles apart at the table (13 at the least
in the testbench's bridge run), so the answer is in the count before any
later access to it.

Held frames wait where the port can still stop them, at the egress register.
From the cycle after the revoke until the answer, and then while the priority
is held, a first beat of that priority is loaded into the egress register as
parked (``fab_tx_valid`` low), and one already offered and not taken in the
first of those cycles is withdrawn. The egress buffer behind a parked beat
stops, so the other priorities wait too. A parked frame is reported on
``qstat_`` as its priority's head, and nothing while the next held frame is
still on its way. A grant of a held priority starts no frame. It pays for the
parked frame of its priority when its cells cover it, and then waits for the
next one, but only while nothing is parked, because a held frame moves towards
the egress register without any grant. It ends as soon as its cells run out
or the parked frame is one that it cannot pay. No
frame of a held priority starts, so after a payment the held frames left are
its ``in_flight`` less the frame on ``fab_tx_`` and the one just paid, and the
hold ends when that reaches 0. A grant of another priority that finds its
descriptor queue full behind a parked frame ends too, so the paying grant
behind it is never blocked. A paid frame therefore never sits behind an unpaid
one, and once credits return the count always reaches the parked frame,
provided the written value is at least the largest frame, as the interface
already asks. The hold costs about 110 flip-flops per port (mostly the cell
count beside each first beat in the egress buffer, and ``tx_left``), one mux
on the egress register's load, and one more term in the start and end of a
grant.

The egress register starts a frame only once all its beats have been read, or
the first six beats of a longer frame, so a frame of up to six beats never
waits on a read once it has started. A longer frame starts with the lead that
the egress buffer keeps in steady state. A lead of six beats keeps the transmit
side at full rate, and eight would not. The lead covers the one cycle that a
read can lose to a write (see Cells and banks).

It does not cover a long wait for the link word of the frame's next cell. A
link memory serves its queued writes before its reads, and every commit writes
the link word of the first cell of the frame before it in its priority. The
allocator takes the parity with more free cells. When one parity has many more
free cells than the other, or the other has none, frames of at most 16 bytes
arriving back to back therefore take cells of one parity only, and their
commits write that parity's link memory in every cycle. The frame's next link
word then waits until the burst ends or the free cells are level again, and a
longer frame stops part way on ``fab_tx_``. This is a known limitation
(Sulmona-PFC interface, Fabric transmit). The testbench's ``gapless_skew`` run
builds the case and fails on it, and it is kept out of the sign-off runs.

Every signal between a partition and the top is registered at both ends,
except ``fab_tx_ready``, which the partition uses straight from its pin. The
egress register sends each beat across the strip to a ``fabric_slice``
beside the fabric pins, a two-entry register slice that drives ``fab_tx_``
from its output register and returns a registered ready. The slice's second
entry catches the beat sent in the cycle in which the fabric stops, so the
ready can come from a register and the run across the strip gets a whole
cycle in both directions. For the partition, a beat is sent when the slice
takes it. The cell is released and counted then, up to two beats before the
fabric takes it (Sulmona-PFC interface, Fabric transmit). The slice adds one
cycle from the egress register to the pins.

Units
-----

.. table:: Partition ``pfc_port``

   ================  =========================================================
   Unit              Function
   ================  =========================================================
   ``rx_ingress``    Registers the MAC beat beside its pins, checks framing,
                     and holds ``mac_rx_ready`` low in reset and while the
                     writer is full.
   ``cell_writer``   Packs beats into 256-bit words, four words to a cell, and
                     asks admission for every new cell.
   ``buffer_banks``  The sixteen data macros behind ``sram_256x128``, the
                     write data fan-out, the bank mux and the read register.
   ``link_manager``  The two link macros behind ``sram_256x32``, both free
                     lists, the free-cell cache, and head and tail per
                     priority.
   ``admission``     Occupancy, guaranteed minimum, shared threshold, headroom
                     and the drop decision per cell.
   ``pause_gen``     XOFF and XON with hysteresis, the pause request, refresh
                     and the watchdog.
   ``dequeue``       Executes grants frame by frame, drives ``fab_tx_``,
                     releases cells and reports what each grant used.
   ``port_regs``     The partition's registers on the register bus, its
                     counters and its interrupt line.
   ================  =========================================================

.. table:: Top ``sulmona_pfc``

   ===================  ======================================================
   Unit                 Function
   ===================  ======================================================
   ``axi_lite_slave``   The 32-bit AXI4-Lite slave on ``ctrl_clk``. It takes
                        no transfer while either reset is active.
   ``reg_bridge``       Hands one register access at a time from ``ctrl_clk``
                        to the ``core_clk`` register bus.
   ``reg_pipe``         Decodes the region and carries the register bus along
                        the strip through relays above ports 2, 4 and 6, so
                        that no registered stage runs more than a quarter of
                        the strip.
   ``drr_scheduler``    One per port. Deficit round robin over eight
                        priorities, in bytes, with up to two grants queued in
                        the port.
   ``credit_table``     Fabric credits per port and priority, in cells.
   ``quanta_timebase``  Ticks once per pause quantum (4.352 core cycles) and
                        delivers the tick to every partition through the same
                        number of stages.
   ``irq_rollup``       Interrupt status per partition, the mask and the
                        ``irq`` output.
   ``top_regs``         The top's registers in region 0.
   ``clock_reset``      Reset synchronizers, the reset pipeline, the clock
                        divider, ``ctrl_phase`` and the control-domain reset
                        hold.
   ``fabric_slice``     One per port, beside the fabric pins. Two beats of
                        the fabric output, with the valid, the beat and the
                        ready returned to the partition all from registers.
   ===================  ======================================================

Memories, clock gates and synchronizers are used only behind their wrappers:
``sram_256x128``, ``sram_256x32``, ``clock_gate`` and ``sync_2ff``.

Partition ports
~~~~~~~~~~~~~~~

The MAC and pause groups are on the partition's south edge and face the die
edge, the MAC pins in the west part and the pause pins in the east part.
Every other port is on its north edge and faces the strip, with the register
bus in the west part, the fabric beats on both sides of ``clk`` at the
centre, and the grants, queue status and scan in the east part. All pins are
on M5 tracks.

==================  =====  ===================================================
Group               Bits   Notes
==================  =====  ===================================================
``mac_rx_``         140    Registered in ``rx_ingress``. ``mac_rx_ready``
                           comes from a register.
``pause_req_``      138    Driven from registers. ``pause_req_ready``
                           completes the handshake combinationally.
``fab_tx_``         140    Driven from the egress register to the top's
                           slice. ``fab_tx_ready`` comes from the slice's
                           register and advances the egress register
                           through at most two gate levels.
``deq_``            60     Grants in and completions out.
``qstat_``          64     Frame-ready flag and head-frame cells per priority.
``reg_``            81     Register bus. One request is outstanding at a time
                           and is answered in 2 to 4 cycles.
``quanta_tick``     1      One pulse per pause quantum.
``irq``             1      Level.
``rst_n``           1      Synchronous at the partition.
``clk``             1      At the middle of the north edge.
``scan_``           9      Four chains and the enable.
==================  =====  ===================================================

Every input from the top but ``fab_tx_ready`` is registered at the boundary
before use, and every output to the top comes from a register.

Clocks
------

The core clock ``core_clk`` enters on ``clk`` at 850 MHz (1.176 ns). The
control clock ``ctrl_clk`` runs at half that rate for the AXI4-Lite side and
is made inside the block. A register ``div_en`` toggles on every core cycle
and drives the enable of a clock gate (``clock_gate``, an ASAP7 ICG) whose
clock is ``clk``. The gate passes every second pulse, so ``ctrl_clk`` rises on
every second rising edge of ``clk`` and shares the core tree up to the gate.
All paths between the two clocks are synchronous and are timed without
exceptions.

``div_en`` is reset only while both synchronized resets are asserted, so it
keeps toggling through a reset of either domain alone. After a common reset,
its phase depends on which core edge the synchronizer released on, so it is
not known outside. The top therefore drives ``ctrl_phase`` from a second
register that copies ``div_en``. It is high in the core cycle that ends on a
``ctrl_clk`` rising edge, and an AXI master outside aligns its own division to
it.

The gate's test enable is ``scan_en``. In mode ``shift``, ``scan_en`` is held
at 1 and ``clk`` runs at 100 MHz, so every control-domain flop sees
``core_clk`` and every chain shifts on one clock. The ``shift`` constraints put
a combinational generated clock on the gate's output, because OpenSTA passes
no edge through an ICG whose test enable is held at 1 and would leave those
flops unclocked.

============  ========================  ========  ============================
Clock         Source                    Period    Mode
============  ========================  ========  ============================
``core_clk``  port ``clk``              1.176 ns  ``func``
``ctrl_clk``  output of ``clock_gate``  2.352 ns  ``func``
``core_clk``  port ``clk``              10 ns     ``shift``, with ``ctrl_clk``
                                                  as a combinational copy
============  ========================  ========  ============================

Resets
------

Both reset pins are active low and asynchronous. No flop in the block has an
asynchronous reset, because no ASAP7 scan flop has one, so every reset is
synchronized first and then used synchronously. The top's ``clock_reset``
holds the synchronizers, the reset pipeline, the divider and the hold counter.

==========================  ==================================================
Signal                      Made from
==========================  ==================================================
synchronized core reset     ``rst_n`` through a ``sync_2ff`` on ``core_clk``.
partition reset             The synchronized core reset through two pipeline
                            stages, to the ``rst_n`` of every partition in the
                            same cycle. The partition registers it once more
                            at its boundary. The top's own core registers use
                            a copy delayed to match.
synchronized control reset  ``ctrl_rst_n`` through a ``sync_2ff`` on
                            ``core_clk``.
divider hold                Both synchronized resets asserted together: the
                            divider's enable is held high, so ``ctrl_clk``
                            runs at the core rate for the reset's length.
control-domain reset        The synchronized control reset, or a hold counter
                            that is not zero.
==========================  ==================================================

The hold counter is a ``core_clk`` register. It loads 4 while the divider is
held or the synchronized control reset is asserted, and then counts down once
per core cycle. The control domain therefore stays in reset for four core
cycles after the divider restarts, which is two ``ctrl_clk`` edges. While the
divider is held, every core edge is a control edge, so the control registers,
and the AXI outputs that come straight from them, take the reset from the
first edge after the synchronizers, whatever state the divider powered up
in (design review C17). The control-domain paths are timed at the divided
rate; during the hold every control register that is reset has its
synchronous reset forcing its input, and the core side is in reset too.

``reg_bridge`` keeps a busy flag in its core half. Only the response or a core
reset clears it. An access pending when the core reset arrives is answered
with SLVERR, and after a control reset alone the control half accepts nothing
until the flag is clear.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is about 222 um wide and 255 um tall, and an edge of
20 sites (1.08 um) on every side makes its outline about 224 by 257 um. The
macros stand in two tiers of 84 um. The south tier stands on the core's
south edge, a wide middle band holds most of the logic, and a narrow north
band holds the registers that face the top.

::

                               clk
      +--------------------------------------------------+
      | north band 20 um: egress register, boundary regs |
      +--------------------------------------------------+
      |      4L ch 4H   5L ch 5H   6L ch 6H   7L ch 7H   |  north tier 84 um
      +--------------------------------------------------+
      | middle band 66 um: rx_ingress, cell_writer, word |
      | register, bank mux, read register, link_manager, |
      | admission, pause_gen, partition clock root       |
      +--------------------------------------------------+
      | LK ch 0L ch 0H   1L ch 1H   2L ch 2H   3L ch 3H  |  south tier 84 um
      +--------------------------------------------------+
                 mac_rx_ and pause_req_ pins

Banks 0 to 3 are in the south tier and banks 4 to 7 in the north tier. In
each bank the low half (``L``, bits 127:0) is mirrored so its pins are on its
east edge, and the high half (``H``) keeps its pins on its west edge, so both
face a vertical channel (``ch``) 18 um wide. The north tier stands at MY and
R0. The south tier is flipped (R180 and MX), so the read pins of both tiers
face the middle band. Banks ``b`` and ``b+4`` share a channel, so the bank mux
picks the tier at the channel's mouth first and then joins the channels. The
link macros (``LK``) form a fifth column at the west end of the south tier,
with their pins toward a channel of their own.

Every macro is at most 84 um from the middle band. The MAC receive and pause
request pins cross the south tier straight up on M5, over the macros and
clear of the channels and the grid's M5 straps, because M2 and M4 are
blocked over the macros and a wire there cannot jog. Their budgets (560 and
620 ps inside the partition) leave ample room for that wire. The north band
keeps the egress register and the registers that face the top beside their
pins, because the fabric beats have only about 140 ps inside the partition.
Signals route on M2 to M5, and M6 carries the grid.

An earlier floorplan had a 16 um south band for the MAC-side units under the
south tier. Its global route did not converge, because those units talk to
the middle band through the same channels that carry the macro buses, and
the three bands split the only horizontal tracks that the partition has
(runs pfc_port-01 to pfc_port-12).

Die
~~~

The eight partitions stand in one row along the south edge, port 0 at the
west end and port 7 at the east end, with 10 um channels between them. The
top's strip, about 50 um tall, runs along the north edge.

::

                                         clk
      +-----------------------------------------------------------------------+
      |   AXI slave,  |  reg_pipe |   schedulers,   |         reg_pipe        |
      |    bridge,    |           |  credit table,  |                         |  strip 50 um
      |   clock gate  |           |  timebase, irq  |                         |
      +-----------------------------------------------------------------------+
      | port 0 | port 1 | port 2 | port 3 | port 4 | port 5 | port 6 | port 7 |  255 um
      +-----------------------------------------------------------------------+
                     mac_rx_ and pause_req_ pins, in port order

The AXI4-Lite slave, the bridge and the control clock gate sit at the west
end of the strip, beside the AXI pins. The schedulers, the credit table, the
timebase and the interrupt roll-up sit at its centre, beside the fabric pins,
which take the middle 400 um of the north edge with ``clk`` at the centre.
Each port's fabric slice stands in the strip's top rows under that port's
50 um of the fabric pins.
The top routes on M2 to M7. M8 and M9 carry power over the whole die. Pin
sides are listed in the Sulmona-PFC integration notes.

Clock tree
~~~~~~~~~~

The clock enters at the centre of the north edge and runs through a balanced
binary tree in the strip. The partitions stand 234 um apart, so its branch
points are 468 um either side of the pin, then 234 um and 117 um further out,
which puts the last branch above the middle of each partition's north edge,
where the partition's clock pin is. The trunk uses wide, double-spaced wires
on M6 and M7. Clock buffers, inverters and gates are x2 or larger and LVT,
and SLVT is allowed where the budget needs it.

Inside the partition the clock runs from its pin on M5 over the north tier to
the root in the middle band. From there the farthest leaf is about 220 um
away. The SRAM clock pins hang on a separate branch that arrives about 60 ps
ahead of the registers (see `SRAM clock branch`_). Any hold buffers still
needed on macro inputs go at the fan-out roots, not at each macro pin.

The top is built against each partition's measured clock pin latency, so the
top's own registers are balanced to the partitions' registers. The control
clock gate sits on the west branch next to the bridge, so the registers on
both sides of the crossing see nearly the same insertion delay.

Power grid
~~~~~~~~~~

The partition grid has M1 and M2 rails, M5 straps over cells and macros, and
M6 straps that are the partition's supply pins. The macros' M4 supply rails
are joined from the M5 straps that cross them. At the top, M7 to M9 cover the
whole die. M7 joins M8 to the partitions' M6 pins and to the strip's own M5
and M6 straps. Every rail has bumps on a 50 um grid, the VSS columns 25 um
east of the VDD columns, and each M9 strap runs under a bump column of its
own net. For the IR analysis a bump is five source points along its strap,
across the 16 um pad.

======  =======================  ==========  ==================================
Layer   Width, pitch (um)        Level       Role
======  =======================  ==========  ==================================
M1, M2  0.018, 0.54              both        rails along the rows
M5      0.12, 5.4                both        straps over cells and macros
M6      0.288, 5.4               both        partition supply pins, strip grid
M7      0.544, 10.8              top         joins M8 to the M6 straps and pins
M8      1.6, 10                  top         die grid
M9      1.6, 50                  top         straps under the bump columns
======  =======================  ==========  ==================================

Sizes and margins
-----------------

Line rate
~~~~~~~~~

One 128-bit beat per cycle at 850 MHz is 128 x 0.85 = 108.8 Gb/s each way. A
beat carries at most 16 bytes, so 100 Gb/s needs at most 100 / 0.128 = 781 M
beats per second, 92% of the 850 M cycles. A frame whose last beat is short
wastes part of a slot, but the 20 bytes of preamble and gap that every frame
has on the wire more than cover it. A 65-byte frame, for example, takes 5
beats and arrives every 85 x 8 / 100 = 6.8 ns, which is 735 M beats per
second.

The rates hold for frames of 64 bytes and more, which covers every 100GbE
frame. Shorter frames are carried correctly, at a lower rate when they come
back to back, because the link memories (below) are budgeted for at least
four beats per cell.

Buffer
~~~~~~

512 cells of 128 bytes hold 64 KB. The sixteen data macros hold
16 x 256 x 128 bits, also 64 KB, as 8 banks x 256 rows of 256-bit words, which
is 2,048 words or 4 per cell. The buffer depth moves the partition's size
more than anything else. It does not change the line rate.

Link memory load
~~~~~~~~~~~~~~~~

A cell costs up to four link accesses, all in the link memory of its own
parity: its share of a pop from the free list (half a read, since a pop
brings two cells), a write at enqueue, a read at dequeue and its share of a
spill at release. The receive side's heaviest case is back-to-back one-beat
frames, a cell every cycle, each with its commit write; 64-byte frames take a
cell every four cycles.

=====================================  ==========  ====================
Accesses per cycle, one memory         One list    Two lists, balanced
=====================================  ==========  ====================
Receive, 64-byte frames, 1.5 x 0.25    0.38        0.19
Receive, one-beat frames, 1.5 x 1      1.5         0.75
Transmit, 64-byte frames, all of one   0.25        0.25
parity, one head read a frame
=====================================  ==========  ====================

With a single free list, or with allocation that follows the released
cells, a pattern in which only even cells come back puts every access on one
memory (Sulmona-PFC design review, R6). Allocation therefore keeps the free
cells of both parities level, so that the receive side takes half a memory
at most even with one-beat frames. Strict alternation, the earlier rule, tied
a cell's parity to the traffic pattern: with frames of two priorities
alternating and one of them held, one parity's free cells ran out while the
other still had up to 250, and cells were refused with free cells left
(design review C16). Where a held priority owns cells of one parity and
another priority recycles cells of the other, that priority's enqueue writes
and dequeue reads stay on one memory. Head reads have the lowest link
priority, so an overload slows the dequeue of short frames, never
allocation. A released cell that goes straight back into the cache saves its
spill and a later pop, so the table is an upper bound.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is counted as OpenROAD and sign-off count it: standard cells
(scan flops and taps included) and macros, over the core area. The start is
54%.

======================  ===========  ============  ==============  ============
Basis                   Cells (um2)  Macros (um2)  Core at 54%     Outline (um)
                                                   (um2)
======================  ===========  ============  ==============  ============
Architecture estimate   3,000        23,170        48,500          210 x 231
Trial netlist, placed   7,227        23,170        56,580          222 x 255
======================  ===========  ============  ==============  ============

The macro area is 16 x 16.72 x 84 = 22,470 um2 for the data macros and
2 x 8.36 x 42 = 702 um2 for the link macros, and (22,470 + 702 + 3,000) / 0.54
gives 48,500 um2. The cell area is the estimate that the trial netlist
replaces, and the trial netlist's figures are kept in the runs record.

The macro arrangement sets the width. Four banks side by side take
4 x (16.72 + 18 + 16.72) = 206 um, and the link column (8.36 um) with its own
8 um channel for its 154 nets brings the core to 222 um. The height is then
the area over the width. The floorplan script takes the area from the
netlist (taps included), stands the south tier on the core's edge, keeps
20 um for the north band, and gives the rest to the middle band. With the
trial netlist that is 255 - 168 - 20 = 66 um.

Bank channels
~~~~~~~~~~~~~

A bank channel carries about 530 vertical nets at the edge of the middle band:
256 read bits, 256 write bits and the bank's address and controls. Only the
channel's own M3 and M5 tracks reach the macro pins, because M2 and M4 are
blocked over the macros and M6 is the grid. M3 has a pitch of 0.036 um and M5
0.048 um, which gives 27.8 + 20.8 = 48.6 tracks per um. After the global
router's reserve (20% on M3, 15% on M5) and the M5 straps, an 18 um channel
has about 700 usable tracks, so the 530 nets use 76% of them. A 15 um
channel left only 585, and the channels ran at over 90% in the first
placements. The 6.5 um channel that the macros alone would leave has about
315 tracks, too few for the bus (Sulmona-PFC design review, R9).

Bands
~~~~~

Over the macros the partition has no horizontal tracks at all, so every
horizontal wire runs in a band. The middle band holds all the logic but the
top-facing registers, and carries the 256 write bits out to the channels and
the read bits back. With the tier picked at each channel's mouth, 256 read
bits cross the band's centre once. At 66 um the band has 1,702 M2 tracks (0.039 um
router pitch) and 1,382 M4 tracks, about 1,190 and 1,175 after the global
router's reserve. The north band (20 um, 4,440 um2) holds the egress register
and its buffer (9 x 139 flops), the boundary registers toward the top (208)
and the register map. A partition sized with cells alone over the core would
have left 4 um for all the bands (Sulmona-PFC design review, R8).

Die outline
~~~~~~~~~~~

The die is 8 x 224.3 + 7 x 10 = 1,865 um of partitions and channels, plus
two 5 um edges, about 1,875 um wide on the placement grid. It is 257 um of
partitions, a 2 um gap, the 50.5 um strip and two 5 um edges, about 320 um
tall. 1,875 / 320 gives an outline of 5.9:1.

Strip height
~~~~~~~~~~~~

The busiest vertical cut through the strip lies just beside the schedulers
at its centre. There the beats, grants, completions and queue status of four
ports (4 x 264 = 1,056 nets) and the register bus cross, about 1,100 nets in
all, running east and west on M4 and M6. The kit's technology LEF gives M4 a
pitch of 0.048 um and M6 0.064 um.

=====  ==========  =============
Layer  Pitch (um)  Tracks per um
=====  ==========  =============
M4     0.048       20.8
M6     0.064       15.6
Both               36.5
=====  ==========  =============

At 60% of the tracks, 36.5 x 0.6 = 21.9 nets fit per um of height, and
1,100 / 21.9 = 50.3 um, which is 187 rows or 50.5 um.

Channels between partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channels between partitions are plain, with no logic and no signal
running along them, because every port's MAC and pause pins are directly
below its own partition and every top-facing pin is on the partition's north
edge. 10 um keeps the supply straps and edge wires of neighbouring partitions
apart. The specification allows at most 12 um.

Insertion delay
~~~~~~~~~~~~~~~

Insertion delay on ``core_clk`` must be at most 595 ps from ``clk`` to every
register, at SS on the extracted layout. It is the tightest budget in the
design, because the farthest partition centre is about 0.82 mm from ``clk``
(partition 0's centre is 117 um from the west edge, and the pin 937 um).

==============================================  ===========  =================
Segment                                         Budget (ps)  Distance (um)
==============================================  ===========  =================
Trunk in the strip, pin to partition clock pin  about 320    820 plus the drop
Inside a partition, pin to farthest register    at most 250  about 385
Total                                           570
Limit                                           595
==============================================  ===========  =================

Both budgets include the 5% late derate. A tree rooted at the partition pin
would reach south-band flops 330 um away, and trunk and partition together
would come to about 609 ps with the derate (Sulmona-PFC design review, R10).
The root in the middle band, reached on M5 over the north tier, cut the
farthest leaf to about 220 um on the first floorplan. On the current one the
north band's corners are about 248 um from that root and the trunk is 820 um,
which at the same rates comes to about 606 ps, so the budget no longer
closes as planned (Sulmona-PFC design review, C6). The measured figures are
in the runs record.
``ctrl_clk`` has 714 ps, and its own tree is short because the gate and all
its registers sit at the west end of the strip. Skew is at most 100 ps per
domain, across both levels.

SRAM clock branch
~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold on every input at every corner. There are 16 x
138 + 2 x 42 = 2,292 macro inputs per partition, and at about five RVT buffers
each, hold repair would add about 11,000 buffers (Sulmona-PFC design review,
R11). The macro clock pins are therefore on a branch that arrives about 60 ps
before the registers. That, with the launching register's own clock-to-output
delay, covers the 50 ps hold and the 8 ps uncertainty without buffers. Hold at
FF on every macro pin is checked after the clock tree, and the hold-buffer
count is kept in the runs record. Setup into the macros has over 900 ps to
spare, so the 60 ps it costs there is free, and the read path, which is the
tight one, gains the same 60 ps.

IR drop
~~~~~~~

Static drop is at most 2.5% per rail. The drops of the two levels add, so the
limit is shared out as 0.8% inside a partition, measured from its M6 pins,
and 1.7% in the top grid, from the bumps to those pins. At the typical 0.7 V
that is 5.6 mV and 11.9 mV. Every macro is counted as active, so each
partition carries 16 x 2.5 + 2 x 0.8 = 41.6 mW of macro power and the die
333 mW, on top of the cells' power from the workload's activity.

Pause latency
~~~~~~~~~~~~~

A pause request must leave within 6 cycles of the crossing cell's first beat.
Counting the edge that accepts the beat as E0, the path uses five edges and
keeps one spare. No stage may be added to it.

====  ===============  =======================================================
Edge  Unit             Event
====  ===============  =======================================================
E0    ``rx_ingress``   The cell's first beat is accepted and captured.
E1    ``rx_ingress``   The beat passes the framing check into the beat
                       register, and ``cell_writer`` raises ``adm_req`` from
                       it.
E2    ``admission``    Occupancy is updated. ``xoff_cond`` follows from it and
                       the registered threshold within the cycle.
E3    ``pause_gen``    The XOFF state register is set.
E4    ``pause_gen``    The request register is loaded and ``pause_req_valid``
                       rises.
E5    MAC              Handshake, with ``pause_req_ready`` high.
E6                     Spare.
====  ===============  =======================================================

Reset length
~~~~~~~~~~~~

The core reset must be held for at least 9 ``clk`` cycles and the control
reset for at least 8. The pin must stay low until the reset has reached the
last output register, so that the whole domain is in reset when the pin
rises. Counting the first rising edge after ``rst_n`` falls as edge 1, the
core reset passes these registers:

====  ====================================================  =================
Edge  Register                                              Unit
====  ====================================================  =================
1, 2  Synchronizer                                          ``clock_reset``
3     Stage 1                                               ``clock_reset``
4     Stage 2, one per half of the die                      ``clock_reset``
5     Stage 3 beside each partition, ``port_rst_n``         ``clock_reset``
6     ``fab_tx_valid`` in the slice, and the partition's    ``fabric_slice``,
      boundary register                                     ``pfc_port``
7     The partition's copy per unit group                   ``pfc_port``
8     ``mac_rx_ready`` and ``pause_req_valid``              ``rx_ingress``,
                                                            ``pause_gen``
====  ====================================================  =================

A synchronizer may resolve the pin's edge one cycle late, which moves every
row one edge later. The last outputs then fall on edge 9, so the pin must be
low for 9 cycles, with no cycle spare. The earlier count of 8 left out the
partition's copy per unit group, which is there for fan-out (design review
R14). The third pipeline stage was added because one stage could not cross
half the strip in a cycle (design review C14), so a further stage would
lengthen the reset again. The control reset takes the two synchronizer flops
and then four core cycles for two ``ctrl_clk`` edges, 6 cycles, or 7 when
late, which leaves one cycle of its 8 spare. At the end of a common reset
the hold counter adds the control domain's two edges after the divider
restarts, whatever the pulse length.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers, with the
neighbours' clocks balanced to the same arrival.

.. table:: Top ``sulmona_pfc``, mode ``func``

   ==================================  ==========  ===========  ============
   Ports                               Input (ps)  Output (ps)  Clock
   ==================================  ==========  ===========  ============
   ``mac_rx_*``                        530         530          ``core_clk``
   ``pause_req_*``                     470         470          ``core_clk``
   ``fab_tx_*`` (``fab_tx_ready`` in)  470         590          ``core_clk``
   ``fab_credit_*``                    470                      ``core_clk``
   ``s_axi_*``, ``irq``                940         940          ``ctrl_clk``
   Other ports (``ctrl_phase``)        470         470          ``core_clk``
   ==================================  ==========  ===========  ============

The fabric pins' budgets start or end at the fabric slices' registers beside
the pins. An output then has 551 ps of the cycle for a register's clock to
output and a few micrometres of wire, and ``fab_tx_ready`` has 671 ps to
reach the enables of the slice's output register.

In mode ``shift`` every port has 2 ns at 10 ns. The reset pins are
asynchronous and enter through synchronizers.

Partition ``pfc_port``
~~~~~~~~~~~~~~~~~~~~~~

The partition is hardened once and timed on its own, so each of its ports
gets a budget for everything outside it on the path: the top's own port
budget where the path runs on to a die pin, plus the top's buffers and wires
in between. Like the top's, the budgets count from the mean clock arrival at
the port registers, and the top balances its registers to the partitions', so
the two levels add up without an offset.

We estimated the top's share at SS (0.63 V, 100 C) in OpenSTA, on buffer
chains placed at the planned distances, with the platform's per-layer R and C
and the 5% late derate.

============================================================  ==========
Run outside the partition                                     Delay (ps)
============================================================  ==========
Port buffer (``BUFx4``) and about 5 um to the partition pin   50
800 um on M6, ``BUFx12f`` (LVT) every 200 um, port buffer     410
The same with RVT repeaters                                   490
1.7 mm from the east edge to port 0, RVT repeaters            1,000
Top register (clock to output) and up to 900 um in the strip  550
============================================================  ==========

The fabric pins take the middle 400 um of the north edge, and the partition's
``fab_tx_`` pins the middle 40% of its own north edge. Port 0's farthest bit
therefore runs about 670 um along the strip and 60 um up, and we allow 800 um
for detours. Port 7 is the mirror image.

================================================  ==========  ===========  ======================================
Ports                                             Input (ps)  Output (ps)  Basis
================================================  ==========  ===========  ======================================
``mac_rx_*``                                      580         580          top's 530 and the port buffer
``pause_req_*``                                   520         520          top's 470 and the port buffer
``fab_tx_*`` (``fab_tx_ready`` in)                800         900          registered in the top's slice, a cycle in the strip
``deq_*``, ``qstat_*``, ``reg_*``                 900         900          registered at both ends, a cycle in the strip
``quanta_tick``, ``irq``, ``rst_n``               900         900          registered at both ends, a cycle in the strip
``scan_*`` (``func``)                             900         900          two cycles at the top, see below
Every port (``shift``)                            3,000       3,000        top's 2,000 and the run from the east edge
================================================  ==========  ===========  ======================================

The registered signals leave the partition 241 ps of the cycle after the 35 ps
of uncertainty, for a pin buffer and a register's setup or clock to output
(about 140 ps at SS). The strip's run then has 900 ps, of which it needs about
550. This holds only while the last top register before each partition,
``rst_n``'s last pipeline stage and the fabric slice included, stands within
900 um of the partition's pins. Port 0's slice is about 730 um from its
farthest ``fab_tx_`` pin, and the slice's reset comes from the stage-3
register above the partition's reset pin, about as far.

The fabric beats were the tight case while the egress register drove the
fabric pins through the strip with no register between. The flat path then
added 35 ps of uncertainty, 590 ps outside the die, 410 ps in the strip and
about 100 ps for the egress register, 1,135 of the 1,176 ps. On the
extracted top of run sulmona_pfc-10 the outer ports missed the fabric output
budget by 146 ps at SS and the flat timing check by 175 ps. With the slice,
a beat crosses the strip as a registered signal with a whole cycle, and only
the slice's own registers face the 590 ps and 470 ps pin budgets.
``fab_tx_ready`` had 880 ps at first, which left the partition 261 ps for
its pin buffer, the fan-out to the egress register's enables and at most two
gate levels, while the run from the slice's register needs about 550. The
partition's global routes in runs pfc_port-24 and pfc_port-26 missed that
share by up to 47 ps on exactly those enables, already rebuffered and cloned,
so from run pfc_port-27 the input takes 800 ps: the partition gets 341 ps and
the strip keeps about 250 ps over its estimated run.

In ``func`` the top gives its scan ports two cycles, because scan data is not
selected there and the 1.7 mm run from the east edge to port 0 takes about
1,000 ps on its own. The partition then needs no exception and keeps a
registered port's share for its scan pins.

Stage setup margins
-------------------

Every flow stage checks setup against a margin of its own, which the flow's
technology set-up script writes from the installed kit. A path that meets its
stage's margin at global route must still meet after detailed route and
extraction.

==============  =================  ==========================================================
Stage           Setup margin (ps)  Basis
==============  =================  ==========================================================
Placement       60                 skew inside the partition after the tree (up to 40 ps) and
                                   the detour from Steiner estimate to global route (20 ps)
Clock tree      30                 global-route detours, and rebuffering that repair undoes
Global route    15                 vias, coupling and pin access that only detailed routing
                                   and extraction show
Detailed route  0                  sign-off, with its own 35 ps uncertainty and 5% derates
==============  =================  ==========================================================

Verification plan
-----------------

The specification and a Python reference model come before the RTL. The model
covers admission, pause generation, the watchdog, the fabric output stage and
the scheduler's order.
Two small Murphi models check the pause request protocol between ``pause_gen``
and the transmit MAC, and the ``link_manager`` pipeline cycle by cycle. They
are run by ``make model``, outside CI.

The self-checking top-level testbench is written from the Sulmona-PFC
interface. Its runs are listed below, with the Sulmona-PFC design review's
findings that they cover.

==========  ==================================================================
Run         What it checks
==========  ==================================================================
workload    Every port at full rate with every frame size. Prints ``FIGURE
            rx_gbps`` and ``FIGURE tx_gbps`` for the slowest port and gives
            the activity for power.
pause       A lossless priority backs up and must send XOFF in time. Prints
            ``FIGURE pause_latency_cycles``, the worst over every XOFF event.
admission   Each admission limit, headroom, no free cell, a frame dropped part
            way, ``RX_ENABLE`` clear, hysteresis and every shift.
watchdog    Refresh, the watchdog and its interrupt, drop mode until the
            queue is empty, and a disabled watchdog.
scheduler   DRR shares and credits, and a priority out of credits while
            another keeps draining (R2).
stalls      ``fab_tx_ready`` low for 1 to 10 cycles at every beat of a frame
            (R5). The case ``fabric_stall_occupancy`` holds it low for at
            least 50 cycles with the fabric slice full and reads
            ``OCCUPANCY`` and ``TX_FRAMES`` against the model (R13).
parity      Alternating priorities that would load one link memory, and drops
            part way on both cell parities (R6).
resets      Each reset alone in mid-traffic, released on each phase, both at
            the minimum length (9 cycles for ``rst_n``, 8 for
            ``ctrl_rst_n``), and one reset inside the other, with the edge
            on which each output falls, a reset with every fabric slice
            full, and a pause request waiting (R14).
bridge      A reset of either domain in every cycle of an access to port 7,
            with the next access checked for its own data (R3 and R4).
registers   The register map, byte lanes, holes and unmapped regions, a write
            and a read together, framing errors and every frame length near
            the beat and cell edges.
random      Random traffic, stalls, credits and pause handshakes at once.
==========  ==================================================================

The testbench aligns its AXI master to ``ctrl_phase`` in every run.
``signoff`` judges both levels. The project's own checks cover the rest:

* a scan shift simulation through every chain of both levels,
* a four-state Icarus run in which no control output is unknown after reset,
* flat timing across both levels in every mode at the slow and fast corners,
* insertion delay and skew per domain at SS on the extracted layout,
* partition utilization, and the SLVT share of at most 35% of instances,
* the correlation and margin table: global-route estimates against OpenRCX
  within 5% in capacitance per layer and in delay on the 200 worst setup
  paths, and every path that meets its stage margin at global route still
  meeting after detailed route and extraction.

Figures that rest on the SRAMs' typical-only views carry a 10% derate and
are estimates.

The RTL is frozen at commit ``0eb6bd7``. The last changes before the freeze
were the link manager's paired free lists (design review C16, a failing
bench test) and the divider's state in a common reset (C17, the four-state
check of the netlist). Coverage runs in CI from the freeze on. A later RTL
change needs a reason from a report, a review finding or a failing test,
and the commit names it.

One such change followed. Sign-off run sulmona_pfc-10 missed the fabric
output budget by 146 ps at SS (``output_setup``), and the flat timing check
missed by 175 ps, because the outer partitions' beats crossed up to 700 um of
the strip to the mid-edge pins within the 590 ps budget. The top therefore
gained a ``fabric_slice`` per port beside the fabric pins (design review R5),
which moves the point at which a cell is released to the slice (R13). The
partition's RTL is unchanged, and its ``fab_tx_`` budgets become those of a
registered port. The recount of the reset stages (R14) changed the minimum
core reset to 9 cycles without an RTL change.

Known risks
-----------

* Each partition's read data comes from eight macro rows through a bank mux
  into one register, and its write data fans out to all sixteen macros, with
  the logic squeezed between them. The middle band and the 60 ps macro clock
  branch are sized for this.
* A priority's counters must absorb the enqueue and release of one cycle and
  compare against the last cycle's threshold, all within one cycle.
  Over-admission cannot be pipelined away.
* The clock must reach partitions 0.78 mm either side of its pin within the
  595 ps insertion cap, with 25 ps to spare on the plan.
