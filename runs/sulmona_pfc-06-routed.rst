sulmona_pfc-06: the top routed in detail
========================================

Commits ``b8f0aed`` (a stage-2 reset register per partition, held above the
partition's reset pin) and ``f3e6559`` (repair after global route without
incremental routing), on partition views written one corner a session from
the partition's clock-tree database of run pfc_port-16 (``TOP_PORT_VIEWS =
clocked``). Stages from synthesis to 9_grt ran under make on 6 threads;
10_drt and 11_final ran the same scripts by hand on 6 threads while the
partition's clock tree was rebuilt under make, so that make would not start
it twice.

Stage times: 3_pdn 317 s, 5_gpl 519 s, 7_dpl 329 s, 8_cts 645 s, 9_grt
1,681 s, 10_drt 3,810 s (12.6 GB), 11_final 128 s.

Clock tree (``reports/cts_summary.txt``, SS, placement parasitics)::

  core_clk slow insertion delay: min  598.0 mean  611.4 max  680.8 ps, skew  82.8 ps, 5433 registers
  ctrl_clk slow insertion delay: min  590.3 mean  591.0 max  591.4 ps, skew   1.2 ps, 97 registers
  partition clock pins at slow: min  370.5 mean  374.8 max  395.7 ps, registers about  606.2 ps
  hold buffers         1726
  repaired     slow     setup WNS  -170.2   hold WNS  -11.0
  repaired     fast     setup WNS    88.0   hold WNS -445.8

Global route: zero overflow (M2 29.8%, M4 19.8%, M6 8.5%) before and after
repair. ``reports/grt_summary.txt``::

  routed       slow     setup WNS  -197.0  TNS  -15787.8  hold WNS   -13.5
  routed       fast     setup WNS    72.1                 hold WNS  -389.6
  hold buffers         87
  repaired     slow     setup WNS  -255.7  TNS   -6444.7  hold WNS   -51.9
  repaired     fast     setup WNS    39.7                 hold WNS  -429.9

Detailed route ended with 0 violations (43 min of routing in the 64-minute
stage), and 0 antenna violations (``reports/drt_summary.txt``,
``drt_antennas.rpt``). The stage-2 register to partition reset path of
sulmona_pfc-05 (-346 ps) no longer appears; the long wire now lies between
stage 1 and stage 2, which still misses (below).

Final database, one OpenRCX extraction read for each corner
(``reports/final_summary.txt``)::

  extracted    slow     setup WNS  -291.9  TNS -129620.7  hold WNS    15.6
  extracted    fast     setup WNS  -129.3  TNS   -3994.3  hold WNS  -214.7

Worst setup paths at SS (``reports/final_paths.rpt``): the register pipe's
fan-out from ``u_reg_pipe/top_req_*`` to the per-partition copies
``reg_req_*`` (-292 ps), the stage-1 to stage-2 reset path to the east end's
partition (-252 ps), partition 0's and 7's fabric beats to their output pins
(-248 ps) and the AXI outputs, which ``pins_open`` gates, against
``ctrl_clk`` (-86 ps). All are wires across several hundred um of the strip
in one cycle; the repair after global route made setup worse (-197 to
-256 ps), because it worked on routes that every moved net had lost. The
fast-corner figures come from a session with both corners loaded, in which
the control clock's latency is known to mix corners; sign-off judges them one
corner at a time.

The top GDS streams with the partition left as an empty cell
(``final_top.gds``); the merged GDS waits for the partition's.
