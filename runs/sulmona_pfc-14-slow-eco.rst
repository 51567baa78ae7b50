sulmona_pfc-14: the slow-corner ECO on sulmona_pfc-13, run through
===================================================================

The slow-corner ECO stage (``10_eco_slow``, flow of commit ``edcd2e8``) on
the fast-corner ECO database of run sulmona_pfc-13, on the same final views
of run pfc_port-24, then the final stage from it
(``TOP_FINAL_FROM=10_eco_slow``) and the GDS. Seven threads for the ECO,
five for the final stage, with the partition's global route beside them.
Nothing upstream of ``10_eco_fast.odb`` was built again.

==========================  ===============  =============================
Stage                       Time             Figure
==========================  ===============  =============================
10_eco_slow                 2,456 s          34 nets routed again, 0
                                             markers, 14.7 GB peak
11_final                    about 3 min
==========================  ===============  =============================

The ECO's own summary (``reports/eco_slow_summary.txt``)::

  routed       slow     setup WNS   -38.3  TNS    -484.1  hold WNS    22.8  TNS      0.0
  hold buffers         0
  nets routed again    34
  nets without wires   34
  repaired     slow     setup WNS   -38.3  TNS    -261.8  hold WNS    22.8  TNS      0.0
  router violations    0

Its route, which in sulmona_pfc-13 was stopped in its second pass on four
threads, ended with no violations on seven. The final extraction
(``reports/final_slow.txt``, ``final_fast.txt``)::

  extracted    slow     setup WNS   -38.2  TNS    -261.8  hold WNS    22.8  TNS      0.0
  pins over the slew limit 178, over the capacitance limit 0
  core_clk slow insertion delay: min  647.0 mean  667.8 max  684.4 ps, 7833 registers
  extracted    fast     setup WNS   193.3  TNS       0.0  hold WNS     2.8  TNS      0.0
  pins over the slew limit 186, over the capacitance limit 0

Sign-off checks on it
---------------------

``signoff run signoff/sulmona_pfc.toml -j 4 --only slack,clocks,electrical``
with its own ``--out`` (a partial run, no sign-off)::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 178 pins over; worst u_credit_table/_32373_/B 0.3839 ns (at most 0.32)
        fail slew/func/TT: 161 pins over; worst u_credit_table/_32373_/B 0.3846 ns
        fail slew/func/FF: 186 pins over; worst u_credit_table/_32373_/B 0.4014 ns
  OPEN  slack        27 of 30 items passed
        fail setup/func/SS: -0.039897 ns (at least 0), pause_req_ready[3] to u_port3/pause_req_ready; 8 of 17661 endpoints miss, by 0.2757 ns in all
        fail hold/func/FF: -0.001633 ns (at least 0), u_reg_pipe/port_rsp_rdata[29]$_DFF_P_/QN to u_reg_pipe/port_rsp_rdata[26]$_DFF_P_/SI
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 63.888 ps (at most 60), u_reg_pipe/port_rsp_rdata[44]$_DFF_P_/CLK; 2 of 7930 pins over
  SIGNOFF PARTIAL sulmona_pfc (not signed off)

Against the sign-off of sulmona_pfc-13: slew pins at SS 271 to 178, setup
endpoints 19 to 8 (TNS 0.497 to 0.276 ns) with the worst unchanged, the one
FF hold path and the two clock leaves unchanged (this ECO runs at slow
alone).

What the probes of this database found
--------------------------------------

* **The ECO's repair_design does not see the routed slew.** On the final
  database with its extraction, ``u_credit_table/net18999`` (a BUFx10 of
  the placement stage driving 84 loads, 20.8 fF of wire) reads 97 ps of
  slew at its driver and 384 ps at its far loads. ``repair_design`` in the
  same session, over the same extraction, found 19 slew violations and
  changed no cell, and the count stayed at 178: it judges each net on its
  own Steiner estimate, not on the extracted wire, so a net whose routed
  wire degrades the slew beyond the estimate is left as it is. The same
  holds for the partition (run pfc_port-26).
* **The pause-ready inputs inherit the partition's own miss.** In the
  partition's final database of pfc_port-24, ``pause_req_ready`` to
  ``u_pause_gen.pause_req_time[0]`` misses by 50.2 ps against the
  partition's own budget; the port's 19 fF of wire to its first buffer
  costs 58.5 ps and a BUFx5 of the placement stage drives 38 loads. The
  view carries that path as 336.8 ps of setup at the pin, so the top's
  -39.9 ps comes mostly from inside the partition, and the rest from the
  top's registers lying later than the partitions' (C21).
* **Trunk capacitance.** Per clock net, the extraction holds 1.56 times the
  placement estimate's wire capacitance on the ten trunk nets (the
  triple-width rule; 453 fF against 291 fF), 1.05 times on the 537 leaf
  nets and 1.33 times on the padding nets. Each trunk stage is about 30 ps
  slower extracted than at the tree stage (for example the repeater to
  ``clock_branch_2_0``: 74.6 ps estimated, 102.7 ps extracted). The
  estimate takes every clock net at the double-spacing figure of M7
  (0.097 fF/um).
* **Six leaf repeaters misnamed.** The tree stage's leaf repeaters of
  sulmona_pfc-13 are named after a register's clock pin
  (``u_reg_pipe/port_rsp_rdata[31]$_DFF_P_/CLK30313`` and five more): the
  loop that collected the far sinks reused the variable that held the
  buffer's name. Their output nets were therefore not marked as clock
  nets, and every SPEF reader of the flow (the ECOs, the final report)
  failed to match those six names (STA-1648, STA-1650), so those nets were
  timed without parasitics there. Fixed in the tree stage for the next top
  run; this database keeps them. One of the two clock leaves over the
  slew limit (``clknet_4_15__leaf_clock_tap_1_net``, 25 fF of wire to a
  register-pipe register 75 um from its driver and to one of these
  repeaters 126 um away) is on such a branch.
