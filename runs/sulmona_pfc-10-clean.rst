sulmona_pfc-10: one pass on the routed partition's views
========================================================

RTL of commit ``0eb6bd7``, flow of commit ``533a50e``, built by
``make TOP_THREADS=8 sulmona_pfc-gds`` in one pass from synthesis on the
final views of run pfc_port-22 (``TOP_PORT_VIEWS=final``, now the
default), so every stage read the same partition LEF and Liberty views.
Stage times: synthesis 93 s, 3_pdn 253 s, 5_gpl 379 s, 7_dpl 322 s, 8_cts
500 s, 9_grt 1,712 s, 9_hold_fast 69 s, 9_hold_slow 51 s.

What changed, and why
---------------------

- The trunk's rule is three times M6's minimum width with double spacing
  (the double width broke M6.W.3 at its wire ends in sulmona_pfc-09), and
  the runs are cut at 240 um instead of 120 um: two repeaters instead of
  ten, six stages from the root to a partition instead of nine (design
  review C21).
- The technology set-up's capacitance estimate for the top is calibrated
  at 0.7 of the way from isolated to dense (checks-04 correlation), wires
  over 150 um are buffered, and the global route is resistance-aware.
- The tree builder repairs its own leaf trees' long wires
  (``-repair_clock_nets``).
- Two new stages repair hold at one corner each, with that corner's
  partition view alone in the session, so the core-to-control paths,
  which the global-route stage leaves out, get their repair.

A trunk experiment on the kept 7_dpl database and the clocked views of
pfc_port-21 (scratch outputs, not a run of its own) came first: with the
triple-width rule and two repeaters the global route kept the rule on
every trunk net (no GRT-0273), and the resistance-aware route read
-7.6 ps of setup at slow against -135.1 ps without it.

Clock tree
----------

``reports/cts_summary.txt``, placement parasitics::

  trunk repeaters      2
  partition view insertion delay at slow: min 170.1 max 411.5 ps, register mean 375.2 ps
  core_clk slow insertion delay: min  686.9 mean  734.7 max  797.9 ps, skew 111.1 ps, 5601 registers
  ctrl_clk slow insertion delay: min  654.2 mean  654.7 max  655.3 ps, skew   1.1 ps, 97 registers
  partition clock pins at slow: min  329.1 mean  356.2 max  400.6 ps
  clock buffers        589, of which 139 in the trunk
  hold buffers         799
  repaired     slow     setup WNS   -88.9  TNS    -209.5
  repaired     fast     setup WNS   134.7  TNS       0.0

The estimate takes the trunk at the minimum width, so it reads the
partition pins at about the figure of sulmona_pfc-09 (347 ps) although the
wires are three times as wide; the partition's own register mean is 35 ps
higher than pfc_port-21's, so the top's registers are padded to 731 ps.

Global route and hold
---------------------

``reports/grt_summary.txt`` (both corners loaded; hold figures there count
the core-to-control paths that this stage leaves out)::

  routed       slow     setup WNS   -71.4  TNS    -559.4
  repaired     slow     setup WNS   -70.5  TNS    -568.2
  repaired     fast     setup WNS   128.5  TNS       0.0

No trunk net lost its rule (no GRT-0273 in any route of the run). The
worst setup paths are the partitions' pause-request ready inputs: their
budget counts from the top registers' mean arrival (852 ps at slow here),
and each partition's pin clock arrives at 342 ps. The hold stages, one
corner each (``reports/hold_*_summary.txt``)::

  fast  routed hold WNS -427.7 ps (one endpoint) -> repaired +6.1 ps, 44 buffers
  slow  routed hold WNS  +21.7 ps, no repair needed

So at the slow corner alone the core-to-control paths meet hold; the
-136.7 ps that the two-corner session reads there is the mixed-latency
effect of the control clock's gate.

Detailed route and extraction
-----------------------------

10_drt on 8 threads took 1,840 s (12.9 GB peak) and ended with no router
violation. The final stage's extraction (``reports/final_summary.txt``, one
SPEF read by each corner)::

  extracted    slow     setup WNS  -259.8  TNS  -13140.3  hold WNS   -46.0
  extracted    fast     setup WNS    -6.5  TNS      -6.5  hold WNS  -353.3
  core_clk slow insertion delay: min  775.6 mean  843.2 max  894.6 ps, 5601 registers
  ctrl_clk slow insertion delay: min  732.3 mean  733.3 max  734.4 ps, 97 registers
  core_clk fast insertion delay: min  500.2 mean  538.2 max  585.6 ps, 5601 registers
  ctrl_clk fast insertion delay: min  709.9 mean  711.0 max  712.2 ps, 97 registers

The worst setup path of this report is ``scan_in[32]`` into the first
scan flop of the control domain's chain (``u_reg_bridge/req_wdata[28]``,
SI pin): the port stands on the east edge and the bridge at the west end,
so the input crosses the strip through eight long-wire buffers, and the
fast-corner hold stage strung 44 hold buffers on it to meet hold at FF.
The report loads both corners in one session; sign-off, one corner at a
time, does not list this path among its misses (design review C25).
Against sulmona_pfc-09, the fabric outputs of ``u_port7`` now miss by up to 150 ps (-267 ps before, C22): the partition's
clock pin is reached at 429 ps at SS, and the beat leaves the pin 541 ps
later and takes six buffers, about 620 ps, to its north-edge port. The
required time counts from a top register at 893 ps, since the top's
registers, padded at the estimate to the partitions' registers (731 ps),
came out at 843 ps mean against about 804 ps for the partitions' registers
(429 ps to the pin plus the view's 375 ps). The fast-corner hold figure of
this two-corner session counts the core-to-control paths with mixed
latencies; sign-off times one corner at a time.

Against the insertion limit of 595 ps, the partition's own register
insertion (375 ps mean in its slow view) takes most of the budget by
itself. The trunk's 429 ps to the partitions' clock pins, down from about
460 ps in sulmona_pfc-09 (design review C21), is then more than the 220 ps
that are left.
