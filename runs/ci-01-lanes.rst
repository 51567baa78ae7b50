ci-01: landing checks in lanes
==============================

The landing checks took 50 minutes (3,001 s) from a fresh clone of commit
``75fced0``. Nearly all of it was the top's signoff run, which held the
bench, coverage and mutants together at ``-j 7``. In it the mutants took
2,875 s, the bench 948 s and coverage 963 s.

Where the time goes
-------------------

Each check that simulates builds the bench with Verilator, and every build
spends most of its time compiling one function. The testbench's initial
process, with its tasks inlined, becomes one coroutine of 10.6 MB in
``Vbench_sulmona_pfc_tb__1.cpp``, and the compiler takes about 585 s to
optimise it at ``-O1`` on one core. signoff compiles such long processes
without optimisation when they lie in Verilator's root, but the testbench
here stays a module of its own, so this one is optimised. At ``-j 1`` all
the bench's classes go into one compile unit, and the build takes about
1,100 s.

Within one signoff run a build holds ``min(4, -j)`` threads, and a build
that finds none free waits. At ``-j 7`` the bench's and coverage's builds
took eight, so the mutants' build started only when one of them had ended,
about 950 s in.

The bench runs are short. The eleven runs take 16.7 s of processor time
together on the RTL and 62 s on the mutated RTL, well under the 40 s that
signoff advises.

Each part was timed on its own, with at most six threads for these runs,
beside a large flow run on the same machine:

============================================  =======  =========  ===============================================
Step                                          Threads  Wall time  Parts
============================================  =======  =========  ===============================================
Top bench (``lock,design,bench``)             6        609 s      build 605 s, eleven runs 3 s
Top bench                                     1        1,156 s    build 1,110 s in one compile unit
Top bench                                     2        633 s
Partition bench (``lock,design,bench``)       2        640 s
Top coverage                                  1        1,188 s    build 1,140 s, runs 22 s
Top coverage                                  2        672 s      build 624 s
Top mutants                                   6        1,788 s    elaboration 48 s, build 562 s, runs without
                                                                  mutants 29 s, 57 mutants with proofs 1,130 s
Partition flow through ``5_gpl``              5        792 s      ``1_synth`` 135 s, ``3_pdn`` 89 s,
                                                                  ``5_gpl`` 543 s
Partition flow through ``5_gpl``              2        888 s      ``1_synth`` 150 s, ``3_pdn`` 105 s,
                                                                  ``5_gpl`` 601 s
``6_stitch`` and ``7_dpl``                    5        326 s
``6_stitch`` and ``7_dpl``                    1        378 s      beside the partition's early run
Top synthesis                                 2        141 s
Early run, partition                          1        211 s
Early run, top                                2        120 s
Floorplan check                               1        4 s
============================================  =======  =========  ===============================================

The flow through ``7_dpl`` and the top's synthesis used 1,455 s of
processor time in 1,257 s at five threads, so the flow keeps about one
thread busy.

The mutants' last 1,130 s are mostly proofs. Four survivors and five
mutants that turn out equivalent each take from about 50 s to 560 s of ABC
runs, which signoff limits by processor time. An equivalent mutant is
redrawn in the same slot, so mutants 104, 112 and 113 ran one after another
from 413 s to 1,128 s of that phase. More threads shorten the rest of the
phase but not that chain.

Change
------

CI now runs five lanes side by side, each at a fixed thread count, 15 in
all, with the longest first:

==========  =======  =========================================================  ============
Lane        Threads  Steps                                                      Time
==========  =======  =========================================================  ============
Mutants     7        the top's mutants                                          about 30 min
Flow        2        partition flow through ``5_gpl``, then ``6_stitch`` and    1,269 s
                     ``7_dpl`` on one thread beside the partition's early run
                     on the other, then the floorplan check
Coverage    2        the top's coverage                                         672 s
Top         2        the top's bench, its synthesis and its early run           894 s
Partition   2        the partition's bench                                      640 s
==========  =======  =========================================================  ============

The flow lane's and the top lane's times add their steps, each timed as CI
runs it. The mutants' time is estimated from their run at ``-j 6``.

Every check and every mutant of the old run is still there. The step list
grows from 8 to 13, since the top's run and the flow are split into their
parts, and a step whose input failed is reported as failed.

Result
------

==================================  ====================  =====================
Part                                Before                After
==================================  ====================  =====================
Whole landing check                 3,001 s               not timed
Top's mutants                       2,875 s at ``-j 7``   1,788 s alone at
                                                          ``-j 6``
Partition flow through ``7_dpl``    1,118 s at 5 threads  1,266 s at 2, then 1
Top's coverage                      963 s at ``-j 7``     672 s at ``-j 2``
Partition's bench                   917 s at ``-j 3``     640 s at ``-j 2``
Top's bench                         948 s at ``-j 7``     633 s at ``-j 2``
==================================  ====================  =====================

The lanes were not run together at 15 threads, so the whole was not timed.
From the parts we expect about 30 minutes, set by the mutants' build and
their chain of proofs. The 20-minute aim also needs a testbench whose tasks
compile faster, or fewer survivors.
