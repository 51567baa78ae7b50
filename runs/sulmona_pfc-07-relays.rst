sulmona_pfc-07: relays along the strip, stopped in repair after global route
=============================================================================

Commits ``36e97a9`` (register bus and reset relays, AXI outputs straight from
flops), ``9f72240`` (scan-enable tree), ``bff26dd`` (core-to-control hold
checks left out of the flow's hold repair) and ``0e20132`` (leaf buffers
found from their nets), on partition views written one corner a session from
the clock-tree database of run pfc_port-18 (``TOP_PORT_VIEWS = clocked``).
Synthesis to 9_grt under make on 6 threads.

Stage times: 5_gpl 567 s, 7_dpl 397 s, 8_cts 668 s. The 9_grt stage was
stopped after two hours in its hold repair, which had not finished its first
pass (1,398 endpoints), so this run has no global-route database.

What the changes did
--------------------

The relay flops stand where placement held them (``logs/5_gpl.log``)::

  Placement: 91 registers of u_reg_pipe/top_req_, u_reg_pipe/bus_rsp_ held at x 498.4 um
  Placement: 51 registers of u_reg_pipe/relay4_req_ held at x 967.1 um
  Placement: 49 registers of u_reg_pipe/relay6_req_ held at x 1435.8 um
  Placement: 1 registers of u_clock_reset/reset_stage1_n held at x 574.2 um
  Placement: 1 registers of u_clock_reset/reset_stage2_n[1] held at x 1143.4 um

``scan_en`` drives two pins after the legalization stage's repair (it drove
every SE pin of the top before), and every switching port has a buffer.

Clock tree, SS and FF, placement parasitics (``reports/cts_summary.txt``)::

  core_clk slow insertion delay: min  583.8 mean  595.2 max  636.7 ps, skew  52.9 ps, 5602 registers
  ctrl_clk slow insertion delay: min  590.2 mean  590.7 max  591.5 ps, skew   1.3 ps, 97 registers
  hold buffers         2958
  repaired     slow     setup WNS     0.6  TNS       0.0  hold WNS  -239.2
  repaired     fast     setup WNS   123.3  TNS       0.0  hold WNS  -695.0

Setup now meets at the tree on placement parasitics; run sulmona_pfc-06 was
at -170 ps there, with the register pipe's fan-out and the reset's stage 1
to stage 2 path as its worst. The remaining hold misses at the tree are
core-to-control paths, which the flow no longer repairs (the fast corner's
control-clock latency is the slow corner's in a session with both loaded).
The worst at SS is ``scan_in[32]`` to ``u_reg_bridge/req_wstrb[3]/SI``
(-239 ps), nine BUFx16f repeaters along the strip from the east scan pins
to the bridge at the west end. Whether sign-off, one corner at a time, sees
these misses is not known from this run.

Global route, before and after setup repair (``logs/9_grt.log``)::

  routed       slow     setup WNS  -317.7  TNS -147915.9  hold WNS  -354.5
  routed       fast     setup WNS  -166.1  TNS  -23332.2  hold WNS  -844.1
  setup repair: -305.8 ps, 611 endpoints left, worst fab_tx_data[96]
  hold repair: 1,398 endpoints, worst g_scheduler[4].u_drr/pick_deficit[4] at -256.9 ps

Diagnosis
---------

Setup at global route is set by the fabric beats from partitions 0 and 7 to
their pins in the middle of the north edge (design review C14, its last
part): about 700 um of wire after the partition's egress register in one
cycle. Hold at global route misses inside the scheduler group, between
registers a few um apart, which points at the top's tree as routed, not at
the data paths; the tree's figures above come from placement parasitics
only. Neither was analysed further in this session.

Not run: detailed route, extraction, sign-off. The top's figures in the
README still come from run sulmona_pfc-06.
