bench-05: five defects at the pins and their tests
==================================================

Five defects of the RTL with the fabric slice were shown at the block's pins
with legal input (design review C26 to C30). Each got a test in the
testbench, written from the Sulmona-PFC interface, and a change to the RTL.
The five tests form the twelfth bench run, one after another with a core
reset between them::

  +test=ctrl_phase,gapless,free_cells,headroom,credit_write +verilator+rand+reset+2 +verilator+seed+3

Verilator's random register values under seed 3 power the divider's enable
and the ``ctrl_phase`` register up apart, which is the case of C30. The
bench cannot set them itself, since it does not reach inside the design.

Before
------

On the RTL of commit ``6df7be3`` each test fails. The line that names the
defect's figures (for ``headroom`` and ``credit_write`` the bench's own
model objects a few lines earlier):

==============  ==========================================================================
Test            First failing line
==============  ==========================================================================
gapless         port 6: fab_tx_valid low with fab_tx_ready high after beat 2 of 3 of
                frame 60000023 (priority 5, 35 bytes)
free_cells      port 1: 0 of 6 one-cell frames of priorities 5 6 7 0 delivered, their
                DROP_FRAMES sum to 6, INT_STATUS 200, FREE_CELLS 460, after frames
                dropped by admission
headroom        port 0 priority 1: DROP_FRAMES reads 1 and 4 of 5 frames left, with
                HEADROOM 84 and 63 headroom cells in use at the first XOFF
credit_write    port 0 priority 2: 120 cells left after CREDIT was written with 39 under
                a grant, at most 41 may (2 held in the output stage), and CREDIT reads 219
ctrl_phase      AXI outputs changed after core edge 56, in whose cycle ctrl_phase was low
==============  ==========================================================================

After
-----

``signoff run signoff/sulmona_pfc.toml --only bench`` on commit ``3a07533``:
15 of 15 items passed in 37 s, the twelve runs among them::

  figures: bench_rx_gbps=108.84 bench_tx_gbps=108.81 bench_cycles=24551 bench_pause_latency_cycles=6

A first version of the ``CREDIT`` change (commit ``2b899c9``) still let
13 cells leave after a write of 4, because the frames that the port had
already started all left. Those frames now wait in the egress register
until a later grant pays for them.

Open
----

``make check-gapless-skew`` runs the bench's ``gapless_skew`` case, which is
kept out of the sign-off runs, and fails::

  BENCH FAIL 3017028 ns cycle 2566: port 7: fab_tx_valid low with fab_tx_ready high after beat 30 of 520 of frame 70000050 (priority 3, 8320 bytes)

With the free cells skewed to one parity and frames of at most 16 bytes back
to back, that parity's link memory takes a queued write every cycle, and a
started frame's next link read waits 25 to 111 cycles, depending on the
skew. The start rule and the bank steering bound the other holds of a read
(at most one cycle on a bank). It stands in ``signoff/pending``.

The Murphi model of the link manager now has the chain in place of the
job queue (commit ``2b025f2``). Rumur on two threads::

  No error found.
  1251705 states, 3605596 rules fired in 165s.

Mutants and coverage
--------------------

Line and branch coverage of both levels passes with the twelve runs (the
top's 906 points with its one listed exclusion, and the partition's).

The first mutant run on this RTL caught 25 of 30 (83.3%, at least 85%):
an inverted ``update_waiting != 0`` in port 2's hold logic survived, since
``credit_write`` wrote a value below the started cells on three ports only.
Source-level, the same inversion on every port fails the test, so the
netlist mutant sits in the copy of one priority. The test now writes 4 on
every port and priority (ten rounds), and the run on commit ``107948d``::

  PASS  mutants      2 of 2 items passed, 1101 s

catches 26 of 30 and 14 of 20 control mutants. Survivors, each still owed
a better test:

======  =================================================================
Number  Mutant
======  =================================================================
11      ``axi_lite_slave.sv:93``, ``state[1]`` stuck at 1 in the
        ``TAKE_READ`` compare, in the logic of ``access_write``
14      ``reg_bridge.sv:54``, ``start`` inverted as the load condition of
        ``req_wdata``; the slave holds its write data stable through the
        access, so the register takes the same value a cycle later
20      ``sram_256x32.sv:11``, a link macro's ``ce`` stuck at 1 (port 4)
22      ``clock_gate.sv:9``, the control clock gate's test enable stuck at
        0, which only scan shift uses
98      ``dequeue.sv:229``, ``a_load`` stuck at 1 in the grant cells
104     ``admission.sv:306``, ``thr_ahead`` inverted
105     ``admission.sv:302``, ``excess`` stuck at 0
107     ``cell_writer.sv:94``, ``cells != 0`` stuck at 1 in ``cut``
108     ``dequeue.sv:388``, ``last_cell_word`` stuck at 0 in ``need_nv``
109     ``cell_writer.sv:104``, ``!beat_valid`` stuck at 1 in ``dropping``
======  =================================================================

Not run here: the four-state check on netlists.
