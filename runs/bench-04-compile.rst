bench-04: testbench compile time
================================

Every check that simulates builds the bench with Verilator, and at one
thread the top's build took 1,211 s, of which 1,195 s went to the C++
compiler. Verilator inlines each task into its caller, so the test sequence,
with all eleven tests and every register access in them, became one
coroutine of 10.5 MB. The phases forked for each port added four more of
4.1, 2.1, 1.2 and 0.8 MB. The
partition's sign-off builds the same testbench around the same RTL, so its
bench took as long.

Change
------

The 62 tasks of the test sequence that wait (register accesses, checks,
drains, resets, and the tests and their phases) now carry Verilator's
``no_inline_task`` pragma, and each becomes a coroutine of its own. The
largest is now ``admission_phase`` at 0.46 MB. Verilator reports these tasks
as IMPURE, by default an error, because they use the bench's variables, so
the testbench turns that warning off.

The monitor and the generators are left as they were. They run on the clock
edges and read the design's outputs, and Verilator orders those reads only
where they lie in the process itself. The monitor is still one function of
2.9 MB, which compiles in 14 s on its own.

Result
------

All runs at ``-j 1``, beside a large flow run on the same machine:

=====================================  ====================  ====================
Step                                   Before (``25a050e``)  After (``1cd7540``)
=====================================  ====================  ====================
Verilator's C++ output                 28.4 MB, 86 files     11.3 MB, 81 files
Verilation                             15.7 s                7.8 s
C++ compile                            1,195 s               90 s
Top bench (``lock,design,bench``)      1,232 s               122 s
Partition bench                        not run               133 s
Top coverage                           1,188 s (``ci-01``)   141 s
Compile of the mutants' bench          1,347 s               118 s
Top mutants                            not run               5,407 s
=====================================  ====================  ====================

The eleven bench runs print the same lines as before, save the line number
of ``$finish`` and the run times. Among them:

::

    FIGURE rx_gbps 108.84
    FIGURE tx_gbps 108.82
    FIGURE cycles 24409
    FIGURE pause_latency_cycles 6
    run registers: 4099 register accesses, 275 frames delivered, 0 errors

The eleven runs took 14.0 s of processor time before and 17.3 s after, but
single runs vary as much with either build (the workload run took from
0.52 to 1.05 s with each), so the runs are no slower.

Coverage passes with 1,535 of 1,535 lines and 595 of 595 branches, and the
one listed exclusion in ``axi_lite_slave``.

The mutant run (``--only mutants``) passed with 28 of 30 caught and 17 of 20
control mutants caught:

::

    PASS  mutants      2 of 2 items passed, 5407 s
    survivor 104 (control): rtl/admission.sv:302: 'excess[q] <= -signed'({2'b0, gmin[10*q +: 10]})' stuck at 0
    survivor 107 (control): rtl/cell_writer.sv:88: 'cells != 7'd0' stuck at 1
    survivor 108 (control): rtl/dequeue.sv:247: u_port0.u_dequeue.last_cell_word stuck at 0

Run ``bench-03`` counted 18 of 20 on the same draw. The difference is mutant
104, which neither testbench catches. In run ``ci-01`` its proof showed it
equivalent, so it was drawn again. Here the proof ran out of its processor
time (``pdr`` at frame 8 after 87 s) and the mutant stays a survivor.

The signoff mutant run was not repeated with the old testbench, since at
one thread it would have taken more than two hours. Instead the old
testbench was built against this run's mutated RTL (its compile is the
1,347 s above) and every mutant was run again. Each of the 45 caught mutants
fails the same run with the same output, and each of the 10 that no run
catches (the five survivors, three equivalent and two set aside) passes all
eleven runs, so every verdict that the testbench decides is unchanged.

The partition's sign-off builds the same testbench around the same RTL, and
its bench (``signoff/pfc_port.toml``, ``--only lock,design,bench``) passed
in 133 s with the same figures and the same bench lines as the top's.

Not checked
-----------

The landing checks as a whole were not run, and the lanes of run ``ci-01``,
which were sized for builds of ten minutes, are left as they are. Gate-level
simulation, which builds the same testbench, was not run.
