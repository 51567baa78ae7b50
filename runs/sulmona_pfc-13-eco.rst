sulmona_pfc-13: the top on pfc_port-24 with its first post-route ECO
====================================================================

The top rebuilt from synthesis (flow of commit ``34a3365`` to ``10_drt``,
the ECO stage of commit ``6c8d6a3``, RTL ``f053ae1``) on the final views of
run pfc_port-24, which the partition's final stage wrote again from the same
``10_drt.odb`` during this run with identical LEF and Liberty files. Seven
threads to the detailed route, twelve for the ECO and the final stage. The
final stage reads the fast-corner ECO (``TOP_FINAL_FROM=10_eco_fast``); the
slow-corner ECO stage did not run in this session.

==========================  ===============  =============================
Stage                       Time             Figure
==========================  ===============  =============================
3_pdn                       550 s
5_gpl                       1,084 s
8_cts                       686 s            partition pins 292.9 to
                                             315.4 ps, registers 551.4 ps
                                             mean at slow (estimate)
9_grt                       2,421 s          setup -35.0 ps at slow,
                                             no overflow
9_hold_fast, 9_hold_slow    117 s, 89 s      hold +6.0 ps FF, +20.4 ps SS
10_drt                      3,914 s          0 markers, 13.6 GB
10_eco_fast                 1,778 s          hold -7.5 to +6.0 ps, 0
                                             markers, 15.5 GB
11_final                    129 s
==========================  ===============  =============================

The stage times of 9_grt and 10_drt are longer than those of sulmona_pfc-12
(1,480 s and 2,916 s) because the partition's ECO, its final stage and its
sign-off ran beside them.

The fast-corner ECO
-------------------

From ``eco_fast_summary.txt``::

  routed       fast     setup WNS   193.9  TNS       0.0  hold WNS    -7.5  TNS   -150.1
  hold buffers         102
  nets routed again    312
  nets without wires   312
  repaired     fast     setup WNS   193.9  TNS       0.0  hold WNS     6.0  TNS      0.0
  router violations    0

Only the new and split nets were routed; the router kept every other wire
(286 violations after its first pass, 0 after its fourth).

Final figures
-------------

Each corner in a session of its own (``flow/common/final_report.tcl``)::

  extracted    slow     setup WNS   -38.3  TNS    -484.1  hold WNS    22.8
  core_clk slow insertion delay: min  646.8 mean  667.8 max  684.6 ps, 7833 registers
  ctrl_clk slow insertion delay: min  712.5 mean  713.5 max  714.3 ps, 97 registers
  extracted    fast     setup WNS   193.9  TNS       0.0  hold WNS     3.5

Hold at FF, -17.4 ps in sulmona_pfc-12, now meets (+3.5 ps). The worst setup
paths are ``pause_req_ready[1..7]`` into their partitions (-33.7 to
-38.3 ps), then the register pipe's address into the credit table
(-31.6 ps). The pause-ready input's external delay (470 ps) counts from
the registers' mean arrival as the launch clock sees it (709.8 ps), while
the capture is the partition's clock pin (369.1 ps) with the view's setup
of 336.8 ps; the partition's registers sit 255.8 ps behind that pin (the
view's insertion at slow), so the mean that the budget counts from lies
later than the partitions' own registers (design review C21). The global
route already read -35.2 ps on the same path.

The slow-corner ECO, stopped
----------------------------

``10_eco_slow`` on ``10_eco_fast.odb`` ran on 4 threads beside the top's
sign-off. Its repair at slow could not move the worst path (an input port
through one buffer into a partition pin) and halved the negative total::

  routed       slow     setup WNS   -38.3  TNS    -484.1  hold WNS    22.8
  hold buffers         0
  nets routed again    34
  nets without wires   34
  repaired     slow     setup WNS   -38.3  TNS    -261.8  hold WNS    22.8

Its route's first pass, which rips up nothing, took 29 min 27 s on 4
threads for 444 violations; the stage was stopped in its second pass so
that the session could land, and wrote no database.

Sign-off
--------

``signoff run -j 14 --record signoff/sulmona_pfc.toml`` on the final
database from ``10_eco_fast`` (with the partition's sign-off of the same
session before it), 6,430 s, the slow-corner ECO beside it for its first
70 minutes. It ended::

  SIGNOFF OPEN sulmona_pfc (not signed off): 26 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, faults, record

IR drop VDD 0.56%, VSS 0.54%; LVS, routing, DRC, mutants, bench, coverage,
gate simulation, crossings and power pass; ``levels`` reads the
partition's OPEN. ``--record`` wrote 18 figures into ``runs/signoff.csv``.
Setup -39.9 ps at SS on ``pause_req_ready[4]`` (19 endpoints), hold
-1.6 ps at FF on one register-pipe scan path (-15.1 ps on 101 endpoints in
sulmona_pfc-12, none at TT now), clock slew 63.9 ps at TT on two
register-pipe leaves, 271 slew pins at SS.
