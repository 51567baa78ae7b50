sulmona_pfc-12 sign-off
=======================

A full ``signoff run signoff/sulmona_pfc.toml -j 12`` on the top of run
sulmona_pfc-12 (partition pfc_port-23 merged, its sign-off run before it),
after the IR feed points were regenerated from the filled grid (commit
``a8c299a``). A first start, with the old feed points, was stopped after
ten minutes, when ``rebuilt`` showed that the committed feed points no
longer matched the grid. The run took 76 minutes and ended::

  SIGNOFF FAIL sulmona_pfc (not signed off): 25 passed; failed: ir, record; open: slack, clocks, electrical, levels

``ir`` fails only on its stale pending row and ``record`` on figures that
moved with the slice and the grid (synthesized cells 51,128 against
41,353, setup, endpoints, cell area, wire length); ``levels`` reads the
partition's FAIL. DRC passes on 1,241 of the die's 6,204 windows.

==========  =============================================  =============================================
Check       sulmona_pfc-12                                 sulmona_pfc-10
==========  =============================================  =============================================
ir          VDD 0.57% (3.98 mV, at most 1.7%)              VDD 3.92%, VSS 3.64%
slack       setup -16.0 ps SS (11 endpoints, the pause     setup -92 ps, fabric outputs -146 ps, hold
            ready input into u_port3), hold -15.1 ps FF    -4.4 ps FF
            (101), -2.1 ps TT (5)
clocks      2 pins at 64.3 ps of clock slew at TT          21 pins at 141 ps
electrical  258 slew pins at SS                            549
lvs         pass                                           pass
routing     pass                                           pass
==========  =============================================  =============================================

The IR check passes on the filled grid with the partition's supply straps in
pieces, and fails only on its stale pending row, which is removed. The
fabric outputs are no longer among the setup misses. The hold misses at FF
are inside the schedulers (``deficit`` into ``pick_deficit``), which the hold
stage met at its estimate. Bench, gate simulation, equivalence, crossings,
power, routing, LVS and mutants (the four survivors of run bench-03) pass.
