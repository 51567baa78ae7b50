pfc_port-18: scan-enable tree, port buffers, clock nets named apart
===================================================================

Commit ``9f72240`` on the scan-stitched database of run pfc_port-17 (the
stages up to 6_stitch are unchanged). Changes against pfc_port-17:

* ``scan_en`` gets a buffer tree in the legalization stage's repair, with its
  case analysis lifted for that repair alone. The port drives one pin
  afterwards (it drove 7,096 SE pins in pfc_port-17).
* Every switching port gets a buffer at legalization (219 input and 409
  output buffers).
* The clock-tree stage names its nets apart from their drivers (commit
  ``8913a8e``), gives long clock nets their repeaters before the boundary
  groups are balanced, and balances the groups about the register mean.

7_dpl, 8_cts and 9_grt on 8 threads, 10_drt on 12. Stage times: 7_dpl 298 s,
8_cts 1,143 s, 9_grt 1,657 s, 10_drt 5,744 s (34.0 GB peak), 11_final 115 s.

Clock tree (``reports/cts_summary.txt``, placement parasitics, against
pfc_port-17)::

  north band groups    4 fed beside the clock pin, 25 delay stages          (19, 100)
  boundary branches    92 groups, lead on the register mean -25.4 to 41.3 ps   (-57.5 to 65.6)
  register insertion delay at slow: min 253.6 mean 312.7 max 375.3 ps, spread 121.6 ps
  clock buffers        565                                                  (638)
  hold buffers         1522                                                 (2398)
  repaired     slow     setup WNS    -9.2   hold WNS   6.6
  repaired     fast     setup WNS    62.3   hold WNS  -7.4

Global route: zero overflow before and after repair (39.6% of resources,
M3 51.5%)::

  routed       slow     setup WNS  -293.0  TNS  -83552.4  hold WNS  -128.9
  routed       fast     setup WNS   -31.6  TNS     -31.6  hold WNS  -161.1
  repaired     slow     setup WNS   -99.6  TNS   -3507.5  hold WNS  -115.6
  repaired     fast     setup WNS    -1.8  TNS      -1.8  hold WNS  -162.5

Detailed route: 29,591 violations after the first pass, 18 after 20 passes,
then 2 and finally 1 through the last 40 passes. The stubborn-tile passes
near the end ran for about 50 minutes without writing to the log, so the
stage took 96 minutes against 75 in pfc_port-17. 0 antenna violations.

Final database, one OpenRCX extraction read for each corner
(``reports/final_summary.txt``)::

  extracted    slow     setup WNS  -297.9  TNS  -24932.7  hold WNS  -180.5  TNS  -8446.1
  extracted    fast     setup WNS   -62.2  TNS     -62.2  hold WNS  -215.3  TNS -41845.4

Setup TNS at SS is a tenth of pfc_port-17's (-256,484 ps).

Diagnosis
---------

The worst setup path (``reports/final_paths.rpt``) runs from a register in
the middle band to ``u_port_regs.reg_rsp_rdata[24]`` in the north band. Its
launch clock arrives at 663 ps and its capture clock at 414 ps. The launch
register's tree branch goes from the middle band up to a level-3 buffer in
the north band and back down to the middle band across the north tier
(``clkbuf_3_7_0`` at y = 238 um feeding ``clkbuf_5_28_0`` at y = 152 um).
The tree builder places its levels over the whole core, so such a detour
can come out of any run; this is design review C15. The same path ends in a
BUFx3 driving 53 fF through about 300 um of wire (365 ps), which repair at
global route did not see.

Boundary groups, measured on the extraction by the ECO stage: 197 ps early
to 112 ps late at SS (170 early to 109 late at FF), against the 58.8 ps
port-skew limit.

ECO stage
---------

The new 10_eco stage was run on this database (8 threads). It measured the
boundary groups on the extraction and put 47 BUFx4 stages into 17 early
groups (planned offset -24.6 to +112.0 ps at SS; late groups are not
handled). Repair on the extraction then gave::

  repaired     slow     setup WNS   -67.1  TNS   -3594.4  hold WNS   -17.8
  repaired     fast     setup WNS    10.8  TNS       0.0  hold WNS   -61.5
  hold buffers         5062
  nets routed again    11110

Incremental global route took 24 minutes. The detailed route then loaded
the guides of every net, not only of the 11,110 changed ones, and counted
1,620,330 violations at 80% of its first pass after 30 minutes, so the
stage was stopped. The final stage reads 10_drt.odb again (commit
``345e395``), and the figures above are from the database without ECO.
An ECO route that keeps the untouched nets' wires, or a full detailed route
after the repair, is the next step.

A first version of the stage was tried on pfc_port-17's routed database:
extraction, group balancing and repair ran, and it was stopped in its
detailed route to free memory for this run's.
