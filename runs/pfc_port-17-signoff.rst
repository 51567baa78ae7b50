pfc_port-17 sign-off run
========================

``signoff run -j 7 --record signoff/pfc_port.toml`` on the routed partition
of run pfc_port-17 (``final.odb``, ``final.gds``), with the final views
written one corner a session. Verdict: SIGNOFF FAIL, in about 55 minutes, next
to the top's run.

Passed: lock, design, size, bench (rx 108.84, tx 108.83 Gb/s, through the
top's bench), coverage, placement, macros, grid, antenna (the kit has no
antenna rules), drc, corners, sdc, constrained, exceptions, goals. Not
applicable: levels, faults, frozen, rebuilt.

Failed for a reason of the run itself, each now a row in
``signoff/pending``:

* gatesim, equiv, rtl, structure, crossings, power, ir: yosys stops on the
  final netlist, which names three clock buffers and their nets alike
  (``clock_root6664``, ``north_clock_root``, ``sram_clock_root``). The same
  clash left those three nets with partial parasitics (parasitics) and
  stopped the project's scan flush in iverilog. The tree script names the
  nets apart since commit ``8913a8e``; the partition is not rebuilt yet.
* routing and lvs: the four router misses at macro pins on M4, one a short
  of ``g_bank[3].u_low.rdata[20]`` to VSS.
* slack: setup -470 ps at SS (1,901 of 16,482 endpoints), hold -126 ps at
  SS and -174 ps at TT, output hold -83 ps on ``irq``; no repair after
  routing has run.
* clocks: port register skew 227 ps at SS against 58.8 ps
  (``u_rx_ingress.in_data[54]`` at 184.5 ps against a mean of 411.6 ps;
  201 of 782 port registers over).
* electrical: 7,862 pins over the slew limit, nearly all scan-enable pins:
  ``scan_en`` reaches 7,096 pins without a buffer tree (670 ns at SS); one
  output over its capacitance limit (26.0 fF against 23.0).
* mutants: 24 of 30 caught, 80% against 85% (one more proved equivalent).

The rest of the failures were pending rows written before the partition was
routed, which the command now reports as passing ("remove the row"); they
are removed.
