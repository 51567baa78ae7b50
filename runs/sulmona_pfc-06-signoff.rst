sulmona_pfc-06 sign-off run
===========================

``signoff run -j 7 --record signoff/sulmona_pfc.toml`` on the routed top of
run sulmona_pfc-06, with the routed partition's GDS of run pfc_port-17
merged into its eight instances (``merge_gds: 8 instances of pfc_port``),
and the routed partition's LEF and Liberty views. Started a minute after the
partition's run; verdict SIGNOFF FAIL after 104 minutes (drc alone took
6,252 s).

Passed: lock, rebuilt, size, design, bench (rx 108.84, tx 108.83 Gb/s, pause
latency 6), coverage, mutants (survivors 13 and 27 listed by the command;
19 and 21 set aside by its rule). Failed only on a pending row written
before routing, which the command now asks to remove: lvs (the top's metal traced to the cells'
and partitions' pins; the kit has no LVS deck), routing, antenna, placement,
grid, corners, sdc, constrained, record, and drc (the deck on 1,241 of the
die's 6,204 windows, drawn by the command; 680,362 markers in 16 rules that
stock blocks break too are not judged), exceptions (the multicycle and same-clock
false paths at lines 75 to 77 of the function-mode constraints still need
the project's proof or assertion, as the command notes).

Failed, each a row in ``signoff/pending``:

* rtl, structure, crossings, equiv, power, ir, gatesim: yosys stops on the
  final netlist, which names the trunk buffers and their nets alike
  (``clock_branch_1_0`` first); the same clash leaves 86 trunk nets with
  partial parasitics (parasitics). Fixed in the trunk script (commit
  ``8913a8e``), not rebuilt.
* macros: the routed partition's LEF differs in 12 ways (implant and
  threshold-voltage layer obstructions first) from the clock-tree views the
  top was built on.
* slack: setup -292 ps at SS (the register pipe's fan-out across the strip,
  1,280 of 12,861 endpoints), output setup -379 ps on partition 0's
  ``fab_tx_data[1]``, hold -77 ps at SS into ``u_port6/rst_n``.
* clocks: clock slew 307 ps at TT against 60 ps on 43 of 5,530 pins
  (``u_reg_pipe/bus_rsp_valid``).
* electrical: 6,478 pins over the slew limit, the top's scan-enable pins
  (7,394 ns at SS; ``scan_en`` has no buffer tree here either), and two
  scheduler outputs over their capacitance limit (95.3 fF against 92.2).
* levels: "no run of its own has judged this GDS" for ``pfc_port``; the
  partition's whole run ended SIGNOFF FAIL.

goals passed; faults is not applicable (no fault list).
