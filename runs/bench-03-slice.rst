bench-03: testbench on the fabric slice
=======================================

``signoff run signoff/sulmona_pfc.toml --only lock,design,bench,mutants,coverage -j 2``
on the RTL of commit ``f053ae1`` with the testbench of commit ``9110c15``
ended SIGNOFF PARTIAL (the expected verdict with ``--only``), every group
passing, in 73 minutes.

==================  ============================================
Item                Result
==================  ============================================
Bench               all 11 runs pass, about 15 s of simulation
Receive rate        108.84 Gb/s, slowest port
Transmit rate       108.82 Gb/s, slowest port
Pause latency       6 cycles
Mutants             28 of 30 general, 18 of 20 control
Coverage            nothing uncovered beyond the listed exclusion
==================  ============================================

The one mutant drawn in the slice is caught by ``stalls``. The four
survivors (``reg_bridge.sv:54``, ``drr_scheduler.sv:73``,
``cell_writer.sv:88``, ``dequeue.sv:247``) survived the earlier runs too
and are still without a better test.

Each new check failed on a bad input: ``fabric_stall_occupancy`` and the
reset edges on the RTL before the slice, ``stalls`` on copies of the slice
that lose, duplicate or swap a beat, and the reset edges when moved by one.

Weaknesses
----------

- The bench's own stall model waits 12 cycles (40 across a frame boundary)
  before it names the beat that the slice takes behind the held one, since
  the interface gives no cycle count for it. Where several priorities could
  follow, it widens its margin instead.
- Simulation never makes a synchronizer resolve late, so the reset edges 7
  and 9 are not exercised by the bench.
- In ``random`` about 381 of 589 frames leave their admission undecided in
  the model, so that run checks admission loosely.
- During a stall ``FREE_CELLS`` is checked only as at least 512 less the
  occupancy, and exactly on an idle port.
