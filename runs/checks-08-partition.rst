checks-08: netlist checks on the partition of pfc_port-24
==========================================================

Run on the final database of pfc_port-24 (from its detailed route), with
the top not rebuilt on it, so only the partition's parts of ``make checks``
ran::

  python3 tests/check_cells.py slvt --level pfc_port --db build/pfc_port/final.odb
  check_cells: pfc_port SLVT 12712 of 214590 = 5.9% with taps, fill and decap, 4525 of 55880 = 8.1% without them, limit 35%
  check_cells: pfc_port slvt PASS

  make check-scan-port
  SCAN traced 4 chains, 7127 of 7127 scan flops, lengths 1781 to 1782
  SCAN PASS: 72 bits through each of 4 chains

Not run here: the four-state netlist check, the top's scan flush and SLVT
share, and the timing checks (``make check-timing``), which read both
levels; their figures stay those of checks-06 and checks-07.
