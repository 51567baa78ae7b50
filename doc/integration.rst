Sulmona-PFC integration notes
=============================

Sulmona-PFC is delivered as one hard block, ``sulmona_pfc``, about 1,778 um
wide and 296 um tall. Eight port partitions stand in a row along its south
edge and the shared logic in a strip along its north edge. The MAC of every
port sits south of the block, the switch fabric north of it, and the register
master west of it. Behaviour at the pins is specified in the Sulmona-PFC
interface, and the floorplan, clocking and budgets in the Sulmona-PFC plan.

Pins
----

Top-level ports are packed vectors, port ``k`` in bits ``[k*W+W-1:k*W]``.
The MAC and pause pins of port ``k`` are on the south edge, each bit
directly below its pin on partition ``k``. The fabric pins take the middle
400 um of the north edge, 50 um for each port from port 0 in the west, with
``clk`` at the centre between ports 3 and 4. The west and east pins lie
within the height of the strip along the north edge. North and south pins
are on M5, west and east pins on M4.

======  ====================================================  =====
Side    Ports                                                 Pins
======  ====================================================  =====
South   ``mac_rx_*``, ``pause_req_*`` (278 per port)          2,224
North   ``fab_tx_*``, ``fab_credit_*`` (148 per port)         1,184
North   ``clk``                                               1
West    ``s_axi_*``, ``irq``, ``ctrl_phase``, ``rst_n``,      118
        ``ctrl_rst_n``
East    ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``    73
======  ====================================================  =====

The supplies ``VDD`` and ``VSS`` are on the M9 straps.

Each port's ``fab_tx_`` pins are driven from a two-entry register slice that
stands beside them, and ``fab_tx_ready`` goes straight into it, so the
block's 590 ps output and 470 ps input budgets at these pins start and end
at registers. A beat reaches the pins one cycle after the partition sends
it. While
``fab_tx_ready`` is low the slice holds at most two beats, and they leave
without a gap once it rises. The port frees a cell, and counts its frame in
``TX_FRAMES``, when the last beat enters the slice, so ``OCCUPANCY`` and
``TX_FRAMES`` can run up to two cells ahead of what the fabric has taken
(Sulmona-PFC interface, Fabric transmit).

Clocks
------

``clk`` enters at the centre of the north edge and is the only clock input.
The block's tree reaches every register within the insertion delays below,
measured at SS on the extracted layout.

==============  ==========================  ==============
Clock           Insertion delay from clk    Skew
==============  ==========================  ==============
``core_clk``    at most 595 ps              at most 100 ps
``ctrl_clk``    at most 714 ps              at most 100 ps
==============  ==========================  ==============

Port budgets count from the mean clock arrival at the block's port registers.
The chip's tree must therefore deliver ``clk`` to the MAC and fabric
neighbours' registers at the same arrival as the block's own port registers,
which is the ``clk`` pin arrival plus the block's own insertion delay (about
570 ps planned, at most 595 ps). A neighbour balanced to the ``clk`` pin
instead would lose the whole insertion delay from its budget.

``ctrl_clk`` (425 MHz) is made inside the block by a clock gate on ``clk``
and is not brought out. Its phase is shown on ``ctrl_phase``, which is high
in the ``clk`` cycle that ends on a ``ctrl_clk`` rising edge. The AXI4-Lite
master must launch and capture its signals on exactly those ``clk`` edges. A
master that makes its own half-rate clock with a clock gate can drive the
gate's enable from ``ctrl_phase`` directly, as the block does with its own
divider. ``ctrl_phase`` has an output budget of 470 ps, which leaves about
700 ps of the ``clk`` cycle for the wire and the gate's enable setup. The
phase can change after a reset of both domains together, so the master must
follow ``ctrl_phase`` after every reset rather than count edges on its own.

The AXI signals have 940 ps of the 2,352 ps ``ctrl_clk`` period outside the
block, in both directions.

Resets
------

Both reset pins are active low and may be asserted and released at any time,
asynchronously. Each is synchronized on ``clk`` inside the block, so ``clk``
must run while a reset is held.

==============  =======  =====================================================
Pin             Minimum  Effect
==============  =======  =====================================================
``rst_n``       9 clk    Clears the core domain: every buffer, counter, credit
                cycles   count and core register. Traffic stops.
``ctrl_rst_n``  8 clk    Clears the AXI4-Lite side only. Traffic, registers
                cycles   and counters are not affected.
==============  =======  =====================================================

Shorter pulses are not allowed. Counting the first rising edge of ``clk``
after ``rst_n`` falls as edge 1, a core reset takes ``fab_tx_valid`` low
after edge 6 and ``mac_rx_ready`` and ``pause_req_valid`` after edge 8, or
one edge later when the synchronizer resolves late, so every output is low
before a reset of the minimum length ends. ``mac_rx_ready`` rises within 16
cycles after ``rst_n`` rises. A frame that the reset cuts on ``fab_tx_`` is
never finished, so the fabric must discard an open frame when the next one
starts. The AXI slave answers an access that the core reset interrupts with
SLVERR. After a control reset alone, the slave accepts nothing until an
access already in the core domain has finished, which takes at most 32
``clk`` cycles.

Fabric credit restart
~~~~~~~~~~~~~~~~~~~~~

A core reset sets every credit count to 0 and disables its credit returns. The
fabric still holds the cells that the port sent before the reset, and any
returns for them are ignored. Software restarts each port and priority as
follows:

#. Wait until the fabric reports that it has drained the port and priority.
#. Write ``CREDIT[k][q]`` with the fabric's full allowance for it, at least
   72 cells. The write loads the count and enables returns.

A return that arrives in the same cycle as that write is lost, which cannot
happen once the fabric has drained. A control reset alone leaves the credit
counts as they are.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. M7 to M9 straps cover the
whole die. The M9 straps are 1.6 um wide and run north to south under the bump
columns, one pair every 50 um. The chip's bumps must stand on a 50 um grid for
each rail, with a ``VDD`` column 12.5 um west of the die's centre, a ``VSS``
column 12.5 um east of it, and rows 25 um either side of the centre line, so
that every bump lands on a strap of its own net. The block's static IR
analysis takes five source points along the strap under each bump, across a 16
um pad.

Static drop is at most 2.5% per rail from the bump to any cell, shared as 1.7%
in the top grid and 0.8% inside a partition. Drop in the package and the
bumps comes on top and is the chip's. Every SRAM is counted as active, which
is 41.6 mW per partition and 333 mW for the block, and the cells' power comes
from the workload's activity.

Scan
----

The block has 36 scan chains. Chains ``4k`` to ``4k+3`` run through partition
``k``, and chains 32 to 35 through the top's own logic.

==============  ====================================================
Item            Value
==============  ====================================================
``scan_en``     1 in shift, and must be held at 0 in functional mode
Shift clock     ``clk`` at 100 MHz
Port budget     2 ns in and out at the 10 ns period
Chains cover    every register, the control domain included
==============  ====================================================

In shift the control clock gate is held open by ``scan_en``, so the control
domain shifts on ``clk`` with the rest. The ASAP7 scan flop has only an
inverted output (``QN``), so every stage of a chain inverts. A bit shifted
through a chain of ``n`` flops comes out inverted when ``n`` is odd, and the
test program must use each chain's length and polarity from the scan step's
chain report (``scan_chains.txt`` of each level). The partition's chains are
the same in every copy.

Hand-off views
--------------

``make views`` builds every view from a clean checkout. Each view below is
written for both levels, and the partition's LEF and Liberty are also the
abstract that the top is built from. Each Liberty view and each SPEF is
written in a session with one corner loaded.

====================  ==================================================
View                  Contents
====================  ==================================================
GDS                   ``sulmona_pfc`` with the partitions merged, and
                      ``pfc_port`` alone
LEF                   outline, pins and obstructions
Liberty               one file per corner (SS and FF), timed from an SDC
                      without a driving cell on ``clk``
Netlist               final Verilog with scan
SPEF                  one file per corner, a partition's own SPEF for
                      each of ``u_port0`` to ``u_port7``
SDC                   modes ``func`` and ``shift`` for each level
Partition abstract    ``pfc_port`` LEF and Liberty per corner
====================  ==================================================

None of these views is in the repository, because they are built files. They
are produced by the flow under ``build/``, at the paths that the Makefile
sets. So far the flow has placed both levels and written none of them. The
figures that depend on the SRAMs' typical-only views carry a 10% derate and
are estimates.
