pfc_port-16: routing margin under the south tier
================================================

Commit ``173df4c`` (twelve-row routing margin under the south tier, die
2.16 um taller, core unchanged), flow otherwise as in pfc_port-15. Stages
2_floorplan to 9_grt on 8 threads.

Clock tree (``reports/cts_summary.txt``), placement parasitics::

  SRAM lead at fast: min -19.2 max 36.3 ps
  clock buffers        534
  hold buffers         2102
  repaired     slow     setup WNS   -25.3  TNS   -1410.8  hold WNS     6.0
  repaired     fast     setup WNS    62.3  TNS       0.0  hold WNS   -21.6

Global route (``logs/9_grt.log``): zero overflow after 19 rip-up rounds
(M2 34.2%, M3 53.1%, M4 33.5%, M5 34.3%), 1,079,977 um. The south pins,
which held 80 overflows in pfc_port-15, routed clean.

Timing at global route then fell apart. repair_timing started at -193.6 ps
(236 endpoints, worst ``u_port_regs.reg_rsp_rdata[3]``) and stopped at
-89.8 ps, worst on ``u_dequeue.fab_tx_data[26]``; hold repair found 2,489
endpoints at up to -265.7 ps and added about 1,180 buffers, and the
incremental route that followed stopped with GRT-0232 (congestion too high).
No database was written.

Diagnosis, from a separate session that routed the clock-tree database the
same way and reported the worst hold path with the clock expanded
(fast corner, global-route parasitics)::

  launch  clk -> north_clock_root -> 5 BUFx4 delay stages -> boundary group   132 ps
  capture clk (84.9 ps to the root) -> 6 tree levels -> wire6665
          -> clkbuf_leaf_83 (295.0 ps) -> u_dequeue.f_data[2][36]/CLK          548 ps
  slack   -265.7 ps

``wire6665`` sits at the top of the middle band and drives ten leaf buffers
in the north band across the north tier. The router took that net round the
macros' M4 blockage to 368.8 um, and its far end's slew made the leaf
buffer's delay 295 ps. Of the 535 clock nets, 16 were routed over 140 um
(the SRAM branch root 612 um, the north feed 287 um, upper tree levels 170
to 306 um). The tree had been built and hold repaired on the double-spacing
clock estimate (0.095 fF/um), while the global-route stage takes the
double-spacing rules off and routes at 0.166 fF/um.

Changes for the next run: the clock tree is estimated on M5 at normal
spacing, every clock net over 80 um gets repeaters after the tree is
complete, and the global-route stage repairs on the routed estimate and
routes again in full instead of incrementally.
