checks-09: own checks on the partition of pfc_port-28
=====================================================

Run on the final database of pfc_port-28 (RTL of commit ``3a07533``), with
the top not rebuilt on it, so only the partition's parts of ``make checks``
ran::

  make check-scan-port
  SCAN traced 4 chains, 7309 of 7309 scan flops, lengths 1827 to 1828
  SCAN 4 chains of 1827 to 1828 flops, 1901 shift cycles at 10.0 ns
  SCAN PASS: 72 bits through each of 4 chains

  python3 tests/check_cells.py slvt --level pfc_port --db build/pfc_port/final.odb
  check_cells: pfc_port SLVT 14332 of 223540 = 6.4% with taps, fill and decap, 5110 of 59424 = 8.6% without them, limit 35%
  check_cells: pfc_port slvt PASS

  python3 tests/check_cells.py util --level pfc_port --db build/pfc_port/4_scan.odb
  check_cells: pfc_port utilization 30960 of 57403 um2 = 53.9% with taps and macros
  check_cells: pfc_port util PASS

The four-state check of the RTL passes on the same commit (``make
check-xprop``: both resets low for 9 cycles, then 200 cycles checked).

Not run here: the four-state check of the netlists and the top's scan
flush and SLVT share, which need the top's final database, and the timing
checks (``make check-timing``), which read both levels.
