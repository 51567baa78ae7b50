sulmona_pfc-12: top with the fabric slices on pfc_port-23
=========================================================

The top rebuilt from synthesis (flow of commit ``8f182fc``, RTL
``f053ae1``) on the final views of run pfc_port-23, with the fabric slices,
the SLVT trunk held against repairs, long leaf nets buffered beside their
sinks, and M8 and M9 filled with supply straps. 7 threads, about 1 hour
50 minutes from synthesis to the merged GDS.

==========================  ===============  =============================
Stage                       Time             Figure
==========================  ===============  =============================
3_pdn                       476 s            filled M8 and M9
8_cts                       775 s            setup +18.9 ps after repair
9_grt                       1,480 s          setup -4.4 ps, no overflow
9_hold_fast, 9_hold_slow    111 s, 81 s      hold +6.1 ps FF, +22.1 ps SS
10_drt                      2,916 s          0 markers, 13.5 GB
11_final                    85 s
==========================  ===============  =============================

Tree stage, slow corner: the partitions' clock pins at 293.2 to 315.7 ps
(22.5 ps apart), the top's registers padded by 6 to 11 stages to the
partitions' 557.9 ps (the pin plus the view's 260.9 ps), the control
clock's registers at 543.2 ps.

Final figures, each corner in a session of its own with its own partition
view (``flow/common/final_report.tcl``)::

  extracted    slow     setup WNS   -11.2  TNS     -35.2  hold WNS     5.3
  core_clk slow insertion delay: min  643.9 mean  669.9 max  705.5 ps, 7833 registers
  ctrl_clk slow insertion delay: min  730.1 mean  731.2 max  732.4 ps, 97 registers
  extracted    fast     setup WNS   178.4  TNS       0.0  hold WNS   -17.4  TNS -1198.9

The worst setup path is the register pipe's address into the credit table
(-11.2 ps), then ``pause_req_ready[3]`` into its partition (-6.1 ps). The
fabric outputs are no longer among the misses. Hold at FF misses on input
ports (``mac_rx_data`` into the partitions, ``fab_credit_prio`` into the
credit table), which the hold stages met at their estimate.

The top's registers came out about 110 ps later than the tree stage's
estimate (670 against 552 ps mean at slow), as in run sulmona_pfc-10 (C21).
The sign-off run gives the figures that count.
