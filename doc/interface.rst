Sulmona-PFC interface
=====================

This is what the block shows at its pins and in its registers. A testbench
written from this page alone must be able to check every behaviour on it.
Sizes are for the planned buffer depth of 512 cells per port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock ``core_clk``, 850 MHz (1.176 ns) in mode ``func``, 100 MHz in
       mode ``shift``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. Resets every
       ``core_clk`` register of the block.
   * - ``ctrl_rst_n``
     - in
     - Control reset, active low, asynchronous at the pin. Resets the
       AXI4-Lite side only.
   * - ``ctrl_phase``
     - out
     - High in the ``core_clk`` cycle that ends on a ``ctrl_clk`` rising edge.

The control clock ``ctrl_clk`` (425 MHz) is made inside the block by dividing
``clk`` by two. It has a rising edge on every second rising edge of ``clk``,
and ``ctrl_phase`` tells which. An outside AXI4-Lite master samples
``ctrl_phase`` on each rising edge of ``clk``. When it reads 1, that edge of
``clk`` is a ``ctrl_clk`` rising edge, and the master launches and samples its
AXI signals on it. ``ctrl_phase`` toggles on every core edge, also while
either reset is asserted alone. While both are asserted together,
``ctrl_clk`` has a rising edge on every ``clk`` edge, so ``ctrl_phase`` stays
high, from at most 4 ``clk`` cycles after the later of the two falls. Its
first low cycle after such a common reset is not fixed, so the master follows
``ctrl_phase`` after every reset.

Each raw reset is synchronized on ``core_clk`` by two flip-flops. ``rst_n``
must be held low for at least 9 ``clk`` cycles and ``ctrl_rst_n`` for at
least 8. The core reset's length lets it reach the last output register (see
the table below) before the pin rises, also when the synchronizer resolves a
cycle late. The control reset's length gives at least two ``ctrl_clk`` edges
inside the control domain's reset, also when the clock divider restarts at
the end of a common reset. Shorter pulses are not allowed. A reset may start
in any cycle, in the middle of any transfer.

A core reset (``rst_n``) alone does the following:

* Every buffer is emptied, all frames and partial frames are lost, every
  register of the core domain returns to its reset value, and every
  counter is cleared.
* ``mac_rx_ready``, ``pause_req_valid`` and ``fab_tx_valid`` fall on the
  edges given in the table below and stay low until the reset ends. No beat,
  credit return or pause handshake is taken while the core domain is in reset.
  A frame cut by the reset on ``fab_tx_`` is never finished, and the beats
  held in the fabric output stage are discarded.
* ``mac_rx_ready`` rises within 16 ``clk`` cycles after ``rst_n`` rises.
* Fabric credit counts are zero and credit returns are ignored until software
  loads the counts again (see the credit table below). The fabric still holds
  the cells sent before the reset, so software reloads a priority only once
  it knows that the fabric has drained it.
* The AXI4-Lite slave accepts no new address while the core domain is in
  reset. An access that was accepted before the reset and not yet answered is
  answered with SLVERR (a read returns 0). After the reset ends, the next
  access is carried out normally.

Each output below is low after the rising edge of ``clk`` given, counting
the first rising edge after ``rst_n`` falls as edge 1. When the synchronizer
resolves the fall a cycle late, every output falls one edge later.

.. list-table::
   :header-rows: 1

   * - Output
     - Low after edge
     - Synchronizer late
   * - ``fab_tx_valid``
     - 6
     - 7
   * - ``mac_rx_ready``, ``pause_req_valid``
     - 8
     - 9

A control reset (``ctrl_rst_n``) alone does the following:

* The AXI4-Lite slave drops any response it has not delivered yet, and
  ``irq`` is low. ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and
  ``RVALID`` are low from at most 6 ``clk`` cycles after ``ctrl_rst_n`` falls
  until the reset ends.
* An access already handed to the core domain completes there (a write takes
  effect), but its response is discarded. A write whose handshake completes
  before ``ctrl_rst_n`` falls has been handed over, and one whose handshake
  completes after the fall may be lost. After the reset ends, the slave
  accepts nothing until that access is finished in the core domain, which
  takes at most 32 ``clk`` cycles. The next access then returns its own
  result.
* Traffic, registers and counters of the core domain are not affected.

When both resets are asserted together, each domain behaves as above, and the
clock divider is held, with ``ctrl_clk`` at the ``clk`` rate, until one of
them ends. The AXI outputs are low from at most 5 ``clk`` cycles after the
later of the two falls.

MAC receive (per port)
----------------------

Top-level ports are packed vectors, port ``k`` in bits ``[k*W+W-1:k*W]`` for a
signal ``W`` bits wide.

.. list-table::
   :header-rows: 1

   * - Port
     - Width per port
     - Direction
     - Description
   * - ``mac_rx_valid``
     - 1
     - in
     - Beat valid.
   * - ``mac_rx_ready``
     - 1
     - out
     - Beat accepted when ``valid`` and ``ready`` are both high on a rising
       edge of ``clk``.
   * - ``mac_rx_data``
     - 128
     - in
     - Frame bytes, the first byte of the beat in bits 7:0.
   * - ``mac_rx_sop``
     - 1
     - in
     - First beat of a frame.
   * - ``mac_rx_eop``
     - 1
     - in
     - Last beat of a frame. A one-beat frame has ``sop`` and ``eop`` set.
   * - ``mac_rx_bytes``
     - 5
     - in
     - Valid bytes in the beat, 1 to 16. Only a beat with ``eop`` may carry
       fewer than 16.
   * - ``mac_rx_prio``
     - 3
     - in
     - Priority of the frame. Read on the ``sop`` beat only.

Frames are 1 to 9,216 bytes long. In normal operation ``mac_rx_ready`` stays
high, so the port takes one beat every cycle (108.8 Gb/s at 850 MHz). The
block never holds ``ready`` low because its buffer is full. It drops frames
instead, as admission decides. Line rate in both directions holds for
frames of 64 bytes and more, the Ethernet minimum. Shorter frames are carried
correctly but not at line rate: a port starts at most one frame of a priority
every three cycles, so back-to-back frames of 32 bytes or less leave the
fabric side slower than they arrive.

A framing error is a beat without ``sop`` while no frame is open, a beat with
``sop`` while a frame is open, a beat without ``eop`` that has fewer than 16
bytes, or a frame that grows past 9,216 bytes. Each one counts once in
``FRAMING_ERRORS`` and sets bit 8 of ``INT_STATUS``, and a beat that is more
than one of these counts once. The frame it hits is dropped whole and counts
in ``FRAMING_ERRORS``, not in ``DROP_FRAMES``. A frame that admission had
already dropped counts in both.
After a short middle beat or an oversize frame, the rest of that frame is
discarded up to its ``eop`` with no further errors. A beat with ``sop``
always starts a new frame, also during such a discard, and then without an
error. Each stray beat outside a frame counts one error and is discarded.

Frames are stored in cells of 128 bytes, so a frame of ``n`` bytes takes
``ceil(n/128)`` cells (1 to 72).

Fabric transmit (per port)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width per port
     - Direction
     - Description
   * - ``fab_tx_valid``
     - 1
     - out
     - Beat valid.
   * - ``fab_tx_ready``
     - 1
     - in
     - Beat taken when ``valid`` and ``ready`` are both high on a rising edge.
   * - ``fab_tx_data``
     - 128
     - out
     - Frame bytes, as received.
   * - ``fab_tx_sop``, ``fab_tx_eop``
     - 1 each
     - out
     - First and last beat of a frame.
   * - ``fab_tx_bytes``
     - 5
     - out
     - Valid bytes, 16 on every beat but the last, which carries the
       remainder (1 to 16).
   * - ``fab_tx_prio``
     - 3
     - out
     - Priority of the frame, the same on every beat.

Every frame that was admitted whole leaves on ``fab_tx_`` of its own port,
with the bytes and priority it arrived with. Bytes past ``fab_tx_bytes`` in
the last beat are not defined. Frames of one priority leave a port in the
order in which they arrived. Between priorities the order is the scheduler's.
``fab_tx_valid`` and the beat stay unchanged while ``fab_tx_ready`` is low.
A port starts a frame only when the rest of its grant covers the whole frame,
and only once it has read all the frame's beats from its buffer, or the first
six beats of a frame longer than 96 bytes. A started frame therefore never
stops part way for lack of credit. Once a frame of up to six beats has
started, its beats follow without gaps whenever ``fab_tx_ready`` is high.

A longer frame follows in the same way, except that it can stop part way
while the link word of its next cell waits behind writes to the link memory.
This can happen when frames of at most 16 bytes arrive back to back while the
buffer has many more free cells of one parity (even or odd cell numbers) than
of the other, or none of the other. It is a known limitation.

Frames become visible to the scheduler only once their last beat has arrived
(store and forward).

``fab_tx_ready`` may fall and rise in any cycle. With ``fab_tx_ready`` held
high and frames waiting, the port sends one beat every cycle.

Each port's beats leave through an output stage beside the fabric pins that
holds at most two beats. ``fab_tx_valid`` and the beat come straight from its
registers, and ``fab_tx_ready`` goes straight into them. The stage adds one
cycle between the port's dequeue and the pins. When ``fab_tx_ready`` falls,
the stage keeps the beat on ``fab_tx_``, takes the port's next beat as soon
as the port has one, and then takes no more until ``fab_tx_ready`` is high
again. From then on, with ``fab_tx_ready`` high, the held beats and those
after them leave one every cycle, without a gap.

A cell leaves the port when its last beat enters the output stage, not when
the fabric takes it. From then on it no longer counts in ``OCCUPANCY``, and
its frame counts in ``TX_FRAMES`` if that was the frame's last beat (see
Admission). While ``fab_tx_ready`` is low, ``OCCUPANCY`` can therefore read up
to two cells fewer in all priorities together than the cells whose last beat
the fabric has not taken yet, and ``TX_FRAMES`` can count up to two
frames that the fabric has not finished taking. For example, with two
one-beat frames of priority 5 waiting and ``fab_tx_ready`` low for 30
cycles, ``OCCUPANCY[5]`` reads 0 and ``TX_FRAMES[5]`` has counted both frames,
although neither has left on ``fab_tx_``. Admission works on the same counts,
so the two cells can be given to new frames while the fabric stalls.

Fabric credits (per port)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width per port
     - Direction
     - Description
   * - ``fab_credit_valid``
     - 1
     - in
     - A credit return for this port in this cycle.
   * - ``fab_credit_prio``
     - 3
     - in
     - The priority whose credits return.
   * - ``fab_credit_cells``
     - 4
     - in
     - Cells returned, 0 to 15. A return of 0 cells has no effect.

Credits are counted in cells, per port and priority, in the top's credit
table. A frame of ``n`` cells is sent only when it is covered by credits that
the scheduler has reserved for it, so the cells sent on a port and priority,
less the cells returned, never exceed the count last loaded by software.
Each priority's count must be loaded with at least 72 cells, the largest
frame, or frames of that size never leave. Counts saturate at 1,023.

A return is taken in every cycle, including one in which the scheduler
reserves credits on the same port and priority: both apply. A return in the
same cycle as a register write to that count is lost, because the write
sets the count.

A write to ``CREDIT[k][q]`` also bounds what port ``k`` sends of ``q`` after
it. It takes effect in the port in the third core cycle after it sets the
count (cycle X), which falls after the write is accepted on AXI and before it
is answered. Every grant of that port and priority that is outstanding at the
write, queued or being served, is revoked: it starts no further frame, and
its unused cells are dropped rather than refunded. If the written value covers
the cells of the frames of ``q`` that the port has started and that have not
left by cycle X (at most 225: three frames of 72 cells, and nine beats past
the read engine), those frames leave, and the count becomes the written value
less their cells. Otherwise only the frame whose first beat entered the output
stage by the end of cycle X leaves, because a frame is never cut, and the
count becomes the written value less its cells still to leave (0 if they are
more). The other started frames of ``q`` are held, and leave in order once
later grants of ``q`` have paid for them from the count (see Scheduler).

From cycle X on, the cells of ``q`` that leave the port, less the cells
returned, therefore never exceed the written value, or the rest of a frame
already in the output stage if that is larger. Once the frames that the count
covers have left and no grant of ``q`` is outstanding, ``CREDIT[k][q]`` reads
that bound less the cells of ``q`` that left from cycle X on, plus the
returns. For example, with ``fab_tx_ready`` low, 300 credits reserved by a
grant and 120 one-cell frames queued, a write of 4 lets exactly 4 cells leave
the port after the two beats already held in the output stage, and
``CREDIT[k][q]`` then reads 0 until credits return.

A held frame waits at the head of the port's egress buffer, so the port's
other priorities wait behind it. This happens only after software writes a
``CREDIT`` below the cells that the port had started. If the count can never
cover the held frame, or ``QUANTUM[q]`` and the deficit are both 0, the port
waits until ``CREDIT[k][q]`` is written again.

Pause requests (per port)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width per port
     - Direction
     - Description
   * - ``pause_req_valid``
     - 1
     - out
     - A request for an IEEE 802.1Qbb pause frame.
   * - ``pause_req_ready``
     - 1
     - in
     - The transmit MAC takes the request when ``valid`` and ``ready`` are
       both high on a rising edge.
   * - ``pause_req_class_enable``
     - 8
     - out
     - Bit ``q`` set when the time of priority ``q`` in this request is valid.
   * - ``pause_req_time``
     - 128
     - out
     - Pause time of priority ``q`` in bits ``[16q+15:16q]``, in pause quanta
       (512 bit times). 0 means XON.

Pause generation applies only to lossless priorities (``LOSSLESS`` register).
Each such priority is in XON or XOFF. The port raises a request when one or
more priorities have an event pending:

* XOFF: the priority moves from XON to XOFF.
* XON: the priority moves from XOFF to XON.
* Refresh: the priority is in XOFF and ``REFRESH`` quanta have passed since
  the last request carrying its XOFF was taken.

One request carries every priority with an event pending when it is formed.
For each of them, ``class_enable`` is set and ``time`` is ``PAUSE_TIME`` in
XOFF or 0 in XON, as the priority stands when the request is formed. Other
priorities have ``class_enable`` clear and ``time`` 0, and both fields are 0
while ``valid`` is low. Once ``valid`` is high, the request does not change
until it is taken. Events that arise meanwhile wait for the next request,
which can be formed on the edge that takes the previous one. An XOFF and a
refresh due in the same cycle give one request. The refresh count of a
priority starts when it enters XOFF and restarts only when a request with its
XOFF is taken. No refresh falls due while a request carrying the priority's
XOFF waits to be taken. ``REFRESH`` values 0 and 1 both refresh on every
quantum.

Because a request carries each priority as it stands when the request is
formed, an XON can reach the MAC for a priority that it is not pausing, and
the MAC must accept it. Clearing a priority's ``LOSSLESS`` bit while it is in
XOFF moves it to XON and sends an XON.

The pause stays in force without a gap if ``PAUSE_TIME >= max(REFRESH, 1) +
2R + 3`` quanta, where ``R`` is the longest time in cycles that the MAC holds
``pause_req_ready`` low. Software should choose the two registers so.

A pause request leaves within 6 cycles of the crossing cell entering the
block: from the rising edge on which the first beat of the cell that makes a
priority cross into XOFF is accepted on ``mac_rx_``, to the rising edge on
which ``pause_req_valid`` and ``pause_req_ready`` are both high, counting
that edge as 6 or less, when ``pause_req_ready`` is held high and no other
request is waiting.

Admission
---------

Admission decides per cell, when the first beat of the cell is accepted, and
counts in cells. The following are kept per priority ``q``:

* ``occupancy[q]``: cells held by the priority, from allocation until the
  last beat of the cell enters the fabric output stage (see Fabric
  transmit), or until the cell is returned after a drop.
* ``headroom_used[q]``: the part of ``occupancy[q]`` admitted under rule 4
  below.
* ``shared_used[q] = max(0, occupancy[q] - headroom_used[q] - GMIN[q])``.
* ``free_shared = max(0, SHARED_SIZE - sum of shared_used[q])``.
* ``threshold[q] = free_shared >> SHIFT[q]``, registered, so a decision uses
  the threshold computed from the counts of the previous cycle.

A decision therefore does not see a cell of another priority admitted in the
cycle before, and the shared cells together can exceed ``SHARED_SIZE`` by one.

A cell of priority ``q`` is taken by the first rule that applies:

1. It is dropped if ``RX_ENABLE`` is clear, if ``q`` is in watchdog drop mode,
   or if no cell of the buffer is free.
2. It is admitted if ``occupancy[q] < GMIN[q]``.
3. It is admitted if ``shared_used[q] < threshold[q]``.
4. For a lossless priority, it is admitted if ``headroom_used[q] <
   HEADROOM[q]``, and then counts in ``headroom_used[q]``.
5. Otherwise it is dropped.

When a cell is dropped, its whole frame is dropped. Cells of that frame
already stored return to the free lists, and stay counted in
``occupancy[q]`` until they have returned. They return one at a time, in the
order in which their frames were dropped, at a rate that is not fixed. With
the link memories otherwise idle it is about one cell every three cycles, and
it is lower under load. The rest of the frame's beats are
still accepted at full rate and discarded. The frame counts once in
``DROP_FRAMES[q]``. A frame admitted whole counts in ``RX_FRAMES[q]`` when
its last beat arrives, and in ``TX_FRAMES[q]`` when its last beat enters the
fabric output stage.

When a cell of priority ``q`` leaves (sent into the output stage or
returned), ``headroom_used[q]`` falls by one if it is above 0, and
``occupancy[q]`` always falls by one. Up to two cells can leave in one cycle,
one sent and one returned. In a cycle with releases and an allocation on one
priority, the releases apply first, each taking a headroom cell while there
is one, and the allocation after them. Releases reach the counts one cycle
after the cell leaves, so a cell may be refused in that cycle that would have
been admitted a cycle later. Admission never admits more than the rules
allow.

XOFF and XON, for a lossless priority not in watchdog drop mode:

* XOFF when ``occupancy[q] > GMIN[q]`` and ``shared_used[q] >= threshold[q]``.
* XON when ``occupancy[q] <= GMIN[q]``, or when ``headroom_used[q]`` is 0
  and ``shared_used[q] + HYSTERESIS[q] < threshold[q]``.
* Otherwise the priority keeps its state.

A priority whose occupancy is at or below its guaranteed minimum is
therefore always in XON, even when the threshold is below the hysteresis.
A priority that has taken headroom stays in XOFF until its headroom cells
have left, and because releases take headroom cells first, every XOFF finds
all of ``HEADROOM[q]`` free. ``headroom_used[q]`` is always 0 while
``occupancy[q] <= GMIN[q]``, so the first condition never ends an XOFF with
headroom in use either. A ``LOSSLESS`` bit set while its priority still
holds headroom cells leaves the next XOFF of that priority only the rest of
its ``HEADROOM``.

The watchdog counts pause quanta while a priority is in XOFF, from the cycle
it entered XOFF. Refreshes do not restart it. When the count reaches
``WATCHDOG[q]`` (0 disables it), the priority moves to XON, sending an XON,
enters drop mode and sets bit ``q`` of ``INT_STATUS``. A value written at or
below the count already reached fires on the next quantum. This happens on that
quantum even if the XON condition holds in the same cycle. In drop mode every arriving frame of
the priority is dropped and no XOFF is raised. Drop mode ends in the cycle
after ``occupancy[q]`` reaches 0.

Scheduler
---------

Each port has a deficit round-robin scheduler over its eight priorities, in
bytes. A priority is eligible when it has at least one complete frame queued,
and its credit count covers the cell count of its head frame. The scheduler
visits eligible priorities in increasing order of priority number, wrapping
from 7 to 0. On a visit, the priority's deficit grows by ``QUANTUM[q]``, and
the scheduler issues a grant for all its deficit and all its credits. A
priority that already has a grant outstanding is eligible for a second one
only with at least 16 credits, so that a second grant is not spent on the
few credits returned since the first. The
port then sends whole frames of that priority, in order, while the rest of
the grant covers the next frame's bytes and cells. Whatever the grant did
not use is refunded: unused cells to the credit count, and unused bytes to
the deficit while the priority still has frames queued. A priority with no
frame queued loses its deficit. A grant whose credit count was written while
it was outstanding refunds no cells (see Fabric credits). While a priority has
frames held after such a write, its head frame is the first held frame, and
it is eligible only once that frame has reached the head of the port's egress
buffer. A grant of that priority pays for the held frames first, in order,
from its cells and without bytes, and starts new frames only once all of them
are paid. A priority whose
deficit and ``QUANTUM[q]`` are both 0 is not visited, because its grant could
send nothing. Up to two grants can be queued in a port, so
the port moves from one grant to the next without a gap. Over a long
interval with every priority backlogged and ample credits, the bytes sent
per priority are proportional to ``QUANTUM[q]``.

Register map
------------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Bits 1:0 of
the address are ignored. Bits 15:12 select a region: 0 is the top's
registers, 1 to 8 are the registers of ports 0 to 7, and 9 to 15 are
unmapped. An access to an unmapped region is answered with SLVERR, and a read
there returns 0. Inside a mapped region, an address that names no register
reads 0 and ignores writes, with OKAY. ``WSTRB`` enables the byte lanes of a
write. Unused bits of a register read 0.

Top registers (region 0)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5046_0100
     - Block identifier.
   * - 0x004
     - ``QUANTA_PERIOD``
     - RW
     - 0x0004_5A1D
     - Core cycles per pause quantum, unsigned 8.16 fixed point, bits 23:0.
       The reset value is 4.352 cycles, which is 512 bit times at 100 Gb/s.
       The timebase ticks once per quantum on average. Values below 1.0
       give one tick per cycle.
   * - 0x008
     - ``IRQ_STATUS``
     - RO
     - 0
     - Bit ``k``: the interrupt line of port ``k`` (``INT_STATUS`` and
       ``INT_ENABLE`` of that port have a common bit set).
   * - 0x00C
     - ``IRQ_MASK``
     - RW
     - 0
     - Bit ``k`` lets port ``k`` drive ``irq``.
   * - 0x040 + 4q
     - ``QUANTUM[q]``
     - RW
     - 9,216
     - DRR quantum of priority ``q`` in bytes, bits 15:0, common to all
       ports.
   * - 0x100 + 0x20k + 4q
     - ``CREDIT[k][q]``
     - RW
     - 0
     - Bits 9:0: the credit count of port ``k``, priority ``q``, in cells.
       Bit 16 (read only): returns are enabled. A write loads the enabled
       byte lanes of bits 9:0 and enables returns, provided byte lane 0 or 1
       is enabled. After a core reset every count is 0 and returns are
       ignored until its first write.

``irq`` is a level output on ``ctrl_clk``, high when ``IRQ_STATUS`` and
``IRQ_MASK`` have a common bit set, a few cycles after the cause.

Port registers (region ``k+1`` for port ``k``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``PORT_CTRL``
     - RW
     - 1
     - Bit 0 ``RX_ENABLE``. While clear, every new cell is dropped.
   * - 0x004
     - ``SHARED_SIZE``
     - RW
     - 384
     - Cells in the shared pool, bits 9:0.
   * - 0x008
     - ``FREE_CELLS``
     - RO
     - 512
     - Cells not allocated, bits 9:0. A cell is free again once its last
       word is read for the fabric, which can be before it leaves
       ``OCCUPANCY``.
   * - 0x00C
     - ``INT_STATUS``
     - W1C
     - 0
     - Bits 7:0: the watchdog of priority ``q`` fired. Bit 8: framing error.
       Bit 9: a cell was dropped because no cell of the buffer was free,
       while ``RX_ENABLE`` was set and its priority was not in drop mode.
   * - 0x010
     - ``INT_ENABLE``
     - RW
     - 0
     - Enables for the bits of ``INT_STATUS``.
   * - 0x014
     - ``FRAMING_ERRORS``
     - RW
     - 0
     - Framing errors, 32 bits.
   * - 0x018
     - ``PAUSE_STATE``
     - RO
     - 0
     - Bits 7:0: priority in XOFF. Bits 15:8: priority in watchdog drop mode.
   * - 0x01C
     - ``LOSSLESS``
     - RW
     - 0
     - Bits 7:0: lossless priorities.
   * - 0x100 + 0x40q + 0x00
     - ``GMIN[q]``
     - RW
     - 16
     - Guaranteed minimum, cells, bits 9:0.
   * - 0x100 + 0x40q + 0x04
     - ``SHIFT[q]``
     - RW
     - 1
     - Threshold shift, bits 2:0.
   * - 0x100 + 0x40q + 0x08
     - ``HEADROOM[q]``
     - RW
     - 0
     - Headroom, cells, bits 9:0.
   * - 0x100 + 0x40q + 0x0C
     - ``HYSTERESIS[q]``
     - RW
     - 8
     - XON hysteresis, cells, bits 9:0.
   * - 0x100 + 0x40q + 0x10
     - ``PAUSE_TIME[q]``
     - RW
     - 0xFFFF
     - Pause time sent with XOFF, quanta, bits 15:0.
   * - 0x100 + 0x40q + 0x14
     - ``REFRESH[q]``
     - RW
     - 0x8000
     - Quanta between requests while in XOFF, bits 15:0. 0 refreshes on
       every quantum.
   * - 0x100 + 0x40q + 0x18
     - ``WATCHDOG[q]``
     - RW
     - 0
     - Quanta in XOFF before the watchdog fires, bits 23:0. 0 disables it.
   * - 0x100 + 0x40q + 0x1C
     - ``OCCUPANCY[q]``
     - RO
     - 0
     - Bits 9:0 ``occupancy[q]``, bits 25:16 ``headroom_used[q]``.
   * - 0x100 + 0x40q + 0x20
     - ``THRESHOLD[q]``
     - RO
     - see text
     - The registered ``threshold[q]``, bits 9:0. It reads 0 in the first
       cycle after reset and ``SHARED_SIZE >> SHIFT[q]`` (192) once the
       counts are idle.
   * - 0x100 + 0x40q + 0x24
     - ``RX_FRAMES[q]``
     - RW
     - 0
     - Frames admitted, 32 bits.
   * - 0x100 + 0x40q + 0x28
     - ``DROP_FRAMES[q]``
     - RW
     - 0
     - Frames dropped, 32 bits.
   * - 0x100 + 0x40q + 0x2C
     - ``TX_FRAMES[q]``
     - RW
     - 0
     - Frames sent, 32 bits.
   * - 0x100 + 0x40q + 0x30
     - ``XOFF_COUNT[q]``
     - RW
     - 0
     - Moves from XON to XOFF, 32 bits.

The port's interrupt line is high while ``INT_STATUS`` and ``INT_ENABLE``
have a common bit set. A write of 1 to an ``INT_STATUS`` bit clears it. If
the hardware sets the bit in the same cycle, it stays set.

A write to a counter loads it. If the hardware counts in the same cycle, the
write wins and that count is lost. Counters wrap. ``WSTRB`` applies to every
register. A write to ``INT_STATUS`` clears only set bits in enabled byte lanes,
and a partial write to a counter loads the enabled lanes and keeps the others
as they were before the lost count.

Register changes take effect within two cycles, except ``GMIN[q]``, which
takes effect once priority ``q`` holds no cell, so that the shared sum stays
exact. ``GMIN[q]`` reads the value written at once. Software changes the
admission registers (``GMIN``, ``SHARED_SIZE``, ``HEADROOM``) only while the
port is idle. The configured pools should satisfy
``sum(GMIN) + SHARED_SIZE + sum(HEADROOM) <= 511``, one cell less than the
buffer, because the shared cells can exceed ``SHARED_SIZE`` by one (see
Admission). Otherwise a cell can be refused for lack of a free cell (rule 1).

AXI4-Lite
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - Write address.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - Write data.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - Write response, OKAY (0) or SLVERR (2).
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - Read address.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - Read data and response.
   * - ``irq``
     - Interrupt, level, on ``ctrl_clk``.

All AXI signals belong to ``ctrl_clk``. The slave carries out one access at a
time. It takes a write when ``AWVALID`` and ``WVALID`` are both high, and
raises ``AWREADY`` and ``WREADY`` together for one cycle. When ``AWVALID``,
``WVALID`` and ``ARVALID`` are all high in the same cycle, the write is
carried out first,
so the read returns the written value if it names the same register. A read
always returns the value after every write that was answered before the read
was accepted. The response comes after a number of cycles that depends on
the distance to the register and is not fixed.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``scan_en``
     - Scan shift enable. Held at 0 in mode ``func``.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - Chains ``4k`` to ``4k+3`` run through port ``k``, chains 32 to 35
       through the top.

In mode ``shift`` (``scan_en`` at 1, ``clk`` at 100 MHz) every register of
the block, the control domain included, shifts on ``clk``.
