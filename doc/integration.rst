Sulmona-PFC integration notes
=============================

Sulmona-PFC is delivered as one hard block, ``sulmona_pfc``, 1,874.7 um wide
and 322.4 um tall. Eight port partitions of 224.3 by 259.5 um stand in a row
along its south edge, about 10 um apart, and the shared logic sits in a strip
along its north edge. Each port's MAC sits south of the block, the
switch fabric north of it, the register master west of it, and scan access
east of it. Behaviour at the pins is specified in the Sulmona-PFC interface,
and the floorplan, clocking and budgets are derived in the Sulmona-PFC plan.

The block is not signed off. Measured figures below come from the routed
partition of run pfc_port-22 and the routed top of run sulmona_pfc-10, and
each names its run. Both runs predate the fabric output slices, which the
RTL has gained since.

Pins
----

Top-level ports are packed vectors, port ``k`` in bits ``[k*W+W-1:k*W]`` of
a signal ``W`` bits wide. North and south pins are on M5, west and east pins
on M4, all 0.024 um wide and 0.288 um deep at the die edge, on the tracks of
their layer.

======  =====  ==========================================================  =====
Edge    Layer  Ports, in order                                             Pins
======  =====  ==========================================================  =====
South   M5     Port 0 to port 7 from the west, each port's ``mac_rx_*``    2,224
               then its ``pause_req_*``, 278 per port
North   M5     ``fab_tx_*`` and ``fab_credit_*`` of port 0 to port 7 from  1,185
               the west, 148 per port, and ``clk`` between ports 3 and 4
West    M4     From the south: ``ctrl_phase``, ``ctrl_rst_n``, ``irq``,    118
               ``rst_n``, then ``s_axi_*`` in name order
East    M4     From the south: ``scan_en``, ``scan_in[0]`` to ``[35]``,    73
               ``scan_out[0]`` to ``[35]``
======  =====  ==========================================================  =====

Each MAC and pause pin stands directly below the pin of its partition, so
port ``k``'s 278 pins lie between about x = 7.5 + 234.24k um and
227.5 + 234.24k um. The MAC group takes the west part of that stretch and
the pause group the east part. Within a group the signals follow in name
order (``mac_rx_bytes``, ``_data``, ``_eop``, ``_prio``, ``_ready``,
``_sop``, ``_valid``, then ``pause_req_class_enable``, ``_ready``,
``_time``, ``_valid``), each bus from bit 0 in the west.

The north pins take the middle 400 um of the north edge, from x = 737.5 um
to 1,137.2 um, 50 um for each port, with ``clk`` at x = 937.4 um. Within a
port's 50 um the signals run from the west as ``fab_tx_valid``,
``fab_tx_ready``, ``fab_tx_sop``, ``fab_tx_eop``, ``fab_tx_bytes``,
``fab_tx_prio``, ``fab_tx_data``, ``fab_credit_valid``, ``fab_credit_prio``
and ``fab_credit_cells``, each bus from bit 0. The west and east pins lie
within the strip's height, from y = 267.5 um to 316.5 um. The supplies
``VDD`` and ``VSS`` are on the M9 straps.

Each port's ``fab_tx_`` pins are driven from a two-entry register slice,
and ``fab_tx_ready`` goes straight into it, so the 590 ps output and 470 ps
input budgets at these pins start and end at registers. A beat reaches the
pins one cycle after the partition sends it. While ``fab_tx_ready`` is low
the slice holds at most two beats, and they leave without a gap once it
rises. The port frees a cell, and counts its frame in ``TX_FRAMES``, when
the last beat enters the slice, so ``OCCUPANCY`` and ``TX_FRAMES`` can run
up to two cells ahead of what the fabric has taken (Sulmona-PFC interface,
Fabric transmit).

Port budgets
------------

A budget is the part of the cycle that lies outside the block, as input or
output delay. The budgets count from the mean clock arrival at the block's
registers (see Clocks).

.. table:: ``sulmona_pfc``, mode ``func``

   ===================================================  =========  ============  ============
   Ports                                                Direction  Budget (ps)   Clock
   ===================================================  =========  ============  ============
   ``mac_rx_valid``, ``_data``, ``_sop``, ``_eop``,     in         530           ``core_clk``
   ``_bytes``, ``_prio``
   ``mac_rx_ready``                                     out        530           ``core_clk``
   ``pause_req_ready``                                  in         470           ``core_clk``
   ``pause_req_valid``, ``_class_enable``, ``_time``    out        470           ``core_clk``
   ``fab_tx_valid``, ``_data``, ``_sop``, ``_eop``,     out        590           ``core_clk``
   ``_bytes``, ``_prio``
   ``fab_tx_ready``, ``fab_credit_*``                   in         470           ``core_clk``
   ``s_axi_*`` inputs                                   in         940           ``ctrl_clk``
   ``s_axi_*`` outputs, ``irq``                         out        940           ``ctrl_clk``
   ``ctrl_phase``                                       out        470           ``core_clk``
   ``scan_in[*]``, ``scan_out[*]``                      in, out    470, over     ``core_clk``
                                                                   two cycles
   ``scan_en``                                          in         held at 0
   ``rst_n``, ``ctrl_rst_n``                            in         asynchronous
   ===================================================  =========  ============  ============

The scan data pins get two core cycles in this mode, since scan data means
nothing there and the run from the east edge to port 0 is longer than a
cycle. The
raw resets enter two-flop synchronizers and need no timing outside the
block. In mode ``shift`` every port has 2,000 ps of the 10 ns period, the
AXI ports on the control clock, which then runs as a copy of ``clk``.

The partition is hardened on separate budgets, which share out the top's
budgets and the top's wires between the partition and the die pins
(Sulmona-PFC plan, Port budgets).

.. table:: ``pfc_port``, mode ``func``

   ============================================================  ========  =========
   Ports                                                         In (ps)   Out (ps)
   ============================================================  ========  =========
   ``mac_rx_*``                                                  580       580
   ``pause_req_*``                                               520       520
   ``fab_tx_*`` (``fab_tx_ready`` in)                            800       900
   ``deq_*``, ``qstat_*``, ``reg_*``, ``quanta_tick``, ``irq``,  900       900
   ``rst_n``, ``scan_*``
   Every port, mode ``shift``                                    3,000     3,000
   ============================================================  ========  =========

Clocks
------

``clk`` enters at the centre of the north edge and is the only clock input.
The specification limits the block's tree, at SS on the extracted layout, as
follows.

==============  ==========================  ==============
Clock           Insertion delay from clk    Skew
==============  ==========================  ==============
``core_clk``    at most 595 ps              at most 100 ps
``ctrl_clk``    at most 714 ps              at most 100 ps
==============  ==========================  ==============

The chip's tree must deliver ``clk`` to the MAC and fabric neighbours'
registers at the same arrival as the block's own registers, which is the
arrival at the ``clk`` pin plus the block's insertion delay. A neighbour
balanced to the ``clk`` pin instead would lose the whole insertion delay
from its budget. The block does not meet its limits yet. Sign-off run
sulmona_pfc-10, one corner a session, reads these mean arrivals at the
top's registers:

============  ======  ======  ======
Clock         SS      TT      FF
============  ======  ======  ======
``core_clk``  843 ps  649 ps  538 ps
``ctrl_clk``  872 ps  669 ps  554 ps
============  ======  ======  ======

Inside a partition the registers sit 375.2 ps behind its clock pin at SS,
290.5 ps at TT and 241.9 ps at FF on average (final views of run
pfc_port-22), and the top's trunk reaches the clock pin of ``u_port7`` at
429 ps at SS (run sulmona_pfc-10). The flat clock check of run checks-06
reads the core clock's registers from 752 ps in ``u_port7`` to 953 ps in
``u_port0`` at SS, a skew of 201 ps. These values will change with the next
partition build, which uses SLVT clock cells and a corrected balance of its
regions. At the tree stage of run pfc_port-23 the partition's registers sit
281.7 ps behind the pin at SS on the stage's estimate, against 410.3 ps at
the same stage of run pfc_port-22, and the top will be balanced again on
that partition's views.

``ctrl_clk`` (425 MHz) is made inside the block by a clock gate on ``clk``
and is not brought out. Its phase is shown on ``ctrl_phase``, which is high
in the ``clk`` cycle that ends on a ``ctrl_clk`` rising edge. The AXI4-Lite
master must launch and capture its signals on exactly those ``clk`` edges. A
master that makes its own half-rate clock with a clock gate can drive the
gate's enable from ``ctrl_phase`` directly, as the block does with its own
divider. ``ctrl_phase`` has an output budget of 470 ps, which leaves about
700 ps of the ``clk`` cycle for the wire and the gate's enable setup. The
AXI signals have 940 ps of the 2,352 ps ``ctrl_clk`` period outside the
block, in both directions.

The control clock runs whenever ``clk`` runs, also while either reset is
asserted alone. While both resets are asserted together the divider is
held, ``ctrl_clk`` pulses on every ``clk`` edge and ``ctrl_phase`` stays
high, from at most 4 ``clk`` cycles after the later of the two falls. When
either reset ends, the divider runs again from that state. Its first low
``ctrl_phase`` cycle after such a common reset is not fixed, so the master
must follow ``ctrl_phase`` after every reset rather than count edges on its
own.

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
cycles after ``rst_n`` rises. The fabric slices drop the beats they hold. A
frame that the reset cuts on ``fab_tx_`` is never finished, so the fabric
must discard an open frame when the next one starts. The AXI slave accepts
no new address while the core domain is in reset, and answers an access
that the core reset interrupts with SLVERR.

A control reset alone takes the AXI handshake outputs (``AWREADY``,
``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID``) low from at most 6
``clk`` cycles after ``ctrl_rst_n`` falls until the reset ends, and both
resets together from at most 5 cycles after the later of the two falls. The
control domain stays in reset for four ``clk`` cycles, two ``ctrl_clk``
edges, after its synchronized reset ends or the divider restarts. After a
control reset alone, the slave accepts nothing until an access already in
the core domain has finished, which takes at most 32 ``clk`` cycles.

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
inverted output (``QN``), so every stage of a chain inverts, and a bit
comes out of a chain of odd length inverted. The chain lengths below come
from the scan stitch of run pfc_port-22 (the same in all partitions) and
of run sulmona_pfc-10, 62,714 flops in all. The scan flush of run checks-06
passed through all chains of both final netlists.

===================================  ========  ========
Chains                               Length    Inverted
===================================  ========  ========
``4k``, in partition ``k``           1,781     yes
``4k+1`` to ``4k+3``                 1,782     no
32, 34                               1,424     no
33, 35                               1,425     yes
===================================  ========  ========

The top's four chains will grow with the next top build, because the
fabric slices add registers to the top. The test program must take each
chain's length from the chain report of the build that it tests.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. M8 and M9 are filled
with 1.8 um straps over the whole die, ``VDD`` and ``VSS`` in turn, each net
every 6.4 um, and the M9 straps run north to south. The chip's bumps must
stand on a 50 um grid for each rail, with a ``VDD`` column 12.5 um west of
the die's centre, a ``VSS`` column 12.5 um east of it, and rows 25 um
either side of the centre line. Two or three M9 straps of each net lie
under a 16 um pad, and the block's static IR analysis feeds each bump at
five points along each strap of the bump's net under its pad.

The power below is the sign-off figure at the typical corner (0.7 V) with
the activity of the testbench's ``workload`` run, in which all ports run
at full rate over all frame sizes for 28.8 us (sign-off runs pfc_port-22
and sulmona_pfc-10). Each rail carries the whole current.

==================  =========  =====  =========  =====  ======  ===========
Part                Total      Clock  Registers  Logic  Macros  Current per
                    (mW)                                        rail
==================  =========  =====  =========  =====  ======  ===========
``pfc_port``, each  106.4      7.1    8.1        5.7    85.5    152 mA
Top's own logic     22.7       5.6    6.1        11.0
Whole block         873.8                               851.1   1.25 A
==================  =========  =====  =========  =====  ======  ===========

The SRAMs' 85.5 mW per partition comes from their models, more than the
41.6 mW that the specification's figures give with every SRAM active
(Sulmona-PFC plan, IR drop). The whole block's macro column is its eight
partitions.

Static drop is at most 2.5% per rail from the bump to any cell, shared as
1.7% in the top grid and 0.8% inside a partition. Drop in the package and
the bumps comes on top and is the chip's.

=========================  =====  ===============  ===============  ==========================
Level                      Share  VDD              VSS              Run
=========================  =====  ===============  ===============  ==========================
``pfc_port``, from its M6  0.8%   0.37% (2.6 mV)   0.36% (2.6 mV)   sign-off of pfc_port-22
pins
``sulmona_pfc``            1.7%   3.92% (27.5 mV)  3.64% (25.4 mV)  sign-off of sulmona_pfc-10
=========================  =====  ===============  ===============  ==========================

Run sulmona_pfc-10 was the first whose IR analysis counted the partitions'
power. Its top drop was measured on the earlier grid, with 1.6 um M8 straps
every 10 um and M9 straps only under the bump columns, and with each of the
partitions' supply straps fed at one point. The top's figure is being run
again on the filled M8 and M9 and on partition supply pins given in 5.4 um
pieces.

Metal use and keep-outs
-----------------------

A partition routes its signals on M2 to M5, with its clock on M4 and M5.
Its grid has M1 and M2 rails, M5 straps, and M6 straps that are its supply
pins, and its pins are on M5 at its north and south edges. Its abstract
obstructs M1 to M6 over the whole outline, so the top puts no wire over a
partition below M7.

The top routes its signals on M2 to M7. Its clock trunk runs on M6 along
the strip and drops on M7 to the partitions' clock pins, at three times the
minimum width and twice the spacing. M5 and M6 supply straps serve the
strip and the south band only. M7 straps, 0.544 um wide every 10.8 um, cover
the whole die and join M8 to the strip's M6 straps and to the partitions'
M6 pins. M8 and M9 carry power only.

Standard cells of the top stand only in the strip and in a band of 16 rows
(4.3 um) between the south pins and the partitions, which holds the MAC and
pause port buffers. No row runs over a partition or through the 10 um
channels between them, and a placement blockage covers the partition row.
Since the block uses all metals up to M9, with M8 and M9 filled by its
supply straps, the chip should route nothing across it.

Estimates
---------

The SRAMs are the kit's ``fakeram`` models, which come with a typical
Liberty view only. All corners read that view, and the constraints derate
the macros' delays by 10% in both directions. Timing figures through a
macro, the arcs of the partition's Liberty views that pass one, and the
SRAMs' power are therefore estimates. The models ship no layout, so the
SRAMs are empty cells in the GDS.

Hand-off views
--------------

The Makefile builds the views below under ``build/``, and ``make signoff``
builds all of them from a clean checkout. None is kept in the repository,
because they are built files. ``make pfc_port-views`` and ``make
pfc_port-gds`` write the partition's, and ``make sulmona_pfc-gds`` the
top's.

==========  ==============================================  ==============================================
View        ``pfc_port``                                    ``sulmona_pfc``
==========  ==============================================  ==============================================
GDS         the partition alone                             the top with the partition's layout merged into
                                                            its eight instances
LEF         outline, pins, obstructions from M1 to M6,      not written yet
            supply straps in 5.4 um pieces
Liberty     slow, typical and fast, each written in a       not written yet
            session with one corner, from constraints
            without a driving cell on ``clk``, with the
            mean register insertion beside each
Netlist     final Verilog with scan                         final Verilog with scan, partitions as
                                                            instances
SPEF        one extraction, read for all corners            the top's own wires, with the partition's SPEF
                                                            for each of ``u_port0`` to ``u_port7``
SDC         modes ``func`` and ``shift``                    modes ``func`` and ``shift``
==========  ==============================================  ==============================================

The partition's LEF and Liberty views are also the abstract that the top is
built on. The views of record are those of runs pfc_port-22 and
sulmona_pfc-10. The partition's LEF of run pfc_port-22 still gives each
supply strap whole.
