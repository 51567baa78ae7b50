bench-02: tests for the partition's surviving mutants
=====================================================

Commit ``2354af5`` adds six tests to the bench for mutants that survived the
partition's mutation check in sign-off run pfc_port-17 (24 of 30 caught,
80% against 85%). Each new test was seen to fail on a copy of the RTL with
its mutant applied by hand and to pass on the real RTL.

==========  ==================================================================  ===============================================
Mutant      Test and the behaviour it checks                                     Failure on the mutant
==========  ==================================================================  ===============================================
21          ``registers``: write strobes over all seven configuration fields    GMIN[2] of port 3 reads 0xfe, expected 0xff
            of every priority; lanes left out of a write keep their value
107         ``watchdog``: a priority leaves XOFF and enters it again; the       the watchdog released XOFF after 468 cycles
            watchdog counts from the second entry                                against 652.8
19          ``stalls``: 24 three-beat frames leave back to back                 6 idle cycles among 24 frames
98          ``stalls``: frame pairs ending in every cycle relative to each      frames leave out of arrival order
            other leave complete and in order
92          ``admission``: framing errors mixed with short frames while the     71 frames never left, FREE_CELLS 0x1ee
            fabric stalls; every admitted frame leaves
17          ``registers``: the cut-frame step repeated with the priority in     THRESHOLD[0] reads 0xa7, expected 0xc0
            the shared pool
==========  ==================================================================  ===============================================

Mutants 17 and 98 were caught before, but by the timing of other tests only.

The sign-off command's own mutation check on the partition
(``--only lock,design,bench,mutants``) then caught 26 of 30 (86.7%) and 18
of 20 control mutants. The bench grew by about 7,500 cycles (1.8%).

Survivors without a test
------------------------

* 100, ``c_rd[1]`` keeps its value through reset: the read pointer of an
  eight-entry ring that every access addresses relative to itself, so its
  starting position cannot be seen outside.
* 111, ``ev_rx_frame`` not reset: the stale value lasts the first cycle of
  reset, in which the register block is reset from the same reset copy.
* 29, priority 4's ``excess_at_least`` entry not written during reset:
  reloaded from GMIN in the first cycle after reset, before any reader uses
  it.
* 6, bit 9 of priority 1's threshold as loaded during reset: wrong only in
  the second cycle after the partition's reset ends, and no register read
  reaches the partition that early through the top.
* 16 and 27, the walker's and the initial fill's pushes look at the other
  parity's cache count: these only move free cells between the caches and
  the free lists, and show only if a cache overflowed its 8 entries. The
  count never exceeded 6 in the whole bench or in stress runs.

A weakness found on the way
---------------------------

After the buffer has turned over, back-to-back one-beat frames (1 to 16
bytes) take one cell a cycle, faster than the free-cell caches refill. A
cell is then refused for lack of space while about 480 cells are free, and
the frame is dropped, which the specification allows only when no cell is
free. The probe that showed it is not in the bench, and the RTL is not fixed
in this commit.

Fresh-clone CI runs
-------------------

In the run table, bench-02 also stands for the landing check run from a
fresh clone of commit ``8970662``, which passed 8 of 8 steps in about 56
minutes. The landing check was timed again from fresh clones of later
commits, each by ``.ci/run`` with an empty HOME. Every run passed 8 of 8
steps, and every one took longer than the 20 minutes that CI aims at.

===========  =======  ==========================================================
Commit       Minutes  Notes
===========  =======  ==========================================================
``f779352``  40       the top's bench, mutants and coverage step alone took 30
                      minutes
``ddc00b0``  35       after the partition's floorplan and power grid changed
``54b9904``  40       the calibrated estimate, the resistance-aware route and
                      the top's hold stages
===========  =======  ==========================================================

When the runs of ``f779352`` and ``54b9904`` were made, the commits after
each changed only records, documents and ``signoff/pending``.
