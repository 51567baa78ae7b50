pfc_port-27: the partition rebuilt, with the repair's changed nets routed incrementally
=====================================================================================

The partition from synthesis on a new build folder (RTL ``0eb6bd7``), on 14
threads, with two changes against run pfc_port-26: ``fab_tx_ready`` takes
800 ps of the cycle outside the partition instead of 880 (Sulmona-PFC plan,
Port budgets), and the repair stage routes only the nets that it changed
again instead of the whole design.

Stages
------

==========  ========  ==========================================================
Stage       Time      Result
==========  ========  ==========================================================
1_synth     138 s     54,386 cells, 7,127 flops
5_gpl       549 s     1,024 write-data channel buffers
7_dpl       240 s     placement estimate +3.3 ps (three ``deq_done_prio`` outputs)
8_cts       1,102 s   register insertion 285.0 ps mean, 79.8 ps spread at slow;
                      +13.7 ps setup, hold met after 621 hold buffers
9_grt       1,278 s   -17.8 ps (TNS -35.8 ps), hold -9.4 ps at fast, 242 slew pins
9_repair    109 s     second try, see below (first try 92 s)
10_drt      4,272 s   9 markers, at macro read-data pins (see below)
11_final    93 s      one SPEF, views one corner a session, GDS
==========  ========  ==========================================================

The budget change took the global route from -46.7 ps (TNS -2,254.6 ps in
pfc_port-26) to -17.8 ps (TNS -35.8 ps). The ``fab_tx_ready`` paths into the
egress enables now meet, and the worst path is the
``deq_done_prio`` output, whose register the placer left 248 um from its pin
in the west of the middle band, next to the dequeue logic that also reads it.

Repair after the global route
-----------------------------

The first repair stage of this run, as committed for pfc_port-26, repaired
and then routed the whole design again::

  read back    slow     setup WNS   -16.8  TNS     -17.7  hold WNS    14.9
  read back    fast     setup WNS    41.7  TNS       0.0  hold WNS    -9.4
  hold buffers         175
  routed       slow     setup WNS   -60.9  TNS    -618.0  hold WNS    15.4
  routed       fast     setup WNS    34.3  TNS       0.0  hold WNS   -10.4
  slew violations      229

Against the first route, the second full route moved nets that the repair
had not touched. The read-data path into ``rd_data[37]``, +193.5 ps on the
first route, kept every cell in place, but its net from ``place5212`` (a
BUFx2) up a bank channel to ``_066588_`` grew from 23.4 to 51.7 fF and from
30 to 225 ps of wire delay, and the path read -48.4 ps; a register-response
path went from +39.3 to -60.9 ps the same way. The second route also undid
the hold repair's effect at the fast corner.

The stage now keeps the first route and sends only the changed nets to the
router (``global_route -start_incremental`` before the repair,
``-end_incremental`` after the legalization). The resizer still works on
the placement estimate with the route's SPEF over it, so it never calls
the router during the repair, which is where GRT-0183 had struck. Read back
from the written database in a fresh session::

  reread       slow     setup WNS   -17.8  TNS     -17.8  hold WNS    15.7
  slew violations 51

In the stage's own session on 14 threads, the estimate after the
incremental route read +40.1 ps of setup, -55.7 ps of hold and no slew
pins, the figures of a design without wire, while a session on one thread
read the same figures as the fresh session above. The database is the same
in both (58,231 nets, every one with guides), so the detailed route starts
from the right routes, but the stage's "routed" lines in
``repair_summary.txt`` are not to be trusted at 14 threads.

Detailed route of the first try
-------------------------------

From that database the detailed route (14 threads) went slowly: 37,392
violations after its first pass, 2,159 after its ninth and 1,346 after its
twelfth, at about 8 minutes a pass with little more than two threads busy.
The report after the tenth pass put 1,178 of its 1,645 markers in two
20 um squares at y = 140 to 160 um, at the channel mouths beside
``g_bank[5].u_low`` (x = 85.5 to 86.4 um) and ``g_bank[4]``, and 253 more at
the same channel's south mouth (y = 88 um): M2 and M3 shorts and
end-of-line spacing among the macro's read-data nets, the write-data
channel nets and nets that the repair had made (``net9521``, ``net9477``,
``net9473``, driven by its ``wire9527``, ``wire9483`` and ``wire9479``). The
repair had added 319 cells: 175 hold buffers and 144 repeaters and split
buffers from ``repair_design -max_wire_length`` and the routed-slew repair,
the latter placed on long nets that run up the bank channels. The cell
area in those squares is about 30%, so the crowding is in the wires at the
pins, not in the rows. The route was stopped after its twelfth pass.

Second try: setup and hold only
-------------------------------

The repair stage now leaves the slew repairs to the ECO on the extraction
and makes only the setup and hold repair (173 hold buffers, 6 cells
resized), then routes the changed nets incrementally. Read back in a fresh
session::

  reread       slow     setup WNS   -17.8  TNS     -17.8  hold WNS    15.7
  reread       fast     setup WNS    41.1  TNS       0.0  hold WNS     6.1
  slew violations 241

Its detailed route read 32,552 violations after the first pass and 10,084
after the second (37,392 and 13,938 in the first try).

The route then went down quickly: 998 violations after its fourth pass, 171
after its sixth and 10 from about the twentieth pass on, ending with 9
after 64 passes (4,272 s in all, 35.8 GB at its peak).

Extraction
----------

``reports/final_slow.txt`` and ``final_fast.txt``, one corner a session::

  extracted    slow     setup WNS  -118.8  TNS  -11874.3  hold WNS    16.5  TNS      0.0
  pins over the slew limit 401, over the capacitance limit 0
  core_clk slow insertion delay: min  230.3 mean  290.1 max  315.1 ps, 7127 registers
  extracted    fast     setup WNS    26.1  TNS       0.0  hold WNS    -2.7  TNS    -18.1
  pins over the slew limit 176, over the capacitance limit 0

======================  ==================  ==================
Figure                  pfc_port-24         pfc_port-27
======================  ==================  ==================
Global route, setup     -46.7 ps            -17.8 ps
Extracted setup, SS     -167.4 ps           -118.8 ps
Extracted TNS, SS       -11,411 ps          -11,874 ps
Extracted hold, FF      -7.6 ps             -2.7 ps
Slew pins, SS           490                 401
Router markers          2                   9
======================  ==================  ==================

The extraction still reads about 100 ps worse than the global route. The
worst paths now run from the register bus's write strobe
(``req_wstrb[0]``) into the ``u_port_regs`` threshold registers of priority
7: a repeater of the placement stage (``wire8434``, a BUFx16f) drives
63.8 fF to loads at (104, 140) um, beside the channel mouths where the first
try's markers were, and the next inverter reads 386 ps of slew and 589 ps of
delay. At the global route the same path met. So the detailed router's
wire on these nets, not the repair, sets the miss (design review C23 and
the margin check).

The nine markers are of the class seen since pfc_port-23: M4 shorts and
spacing, and V4 cuts in the via blockage, at the east pin edges of
``g_bank[2].u_low`` (``rdata[26]``, ``rdata[35]``), ``g_bank[6].u_low``
(``rdata[67]``) and ``g_bank[6].u_high`` (``rdata[84]``).

What was not done
-----------------

The partition's post-route ECO (``10_eco``) was not run on this database,
so the figures above are the detailed route's. The output registers of
``deq_done_prio`` stand 248 um from their pins, next to the dequeue logic
that also reads them; they were not moved, since a register placed at the
pin would lengthen those internal paths by as much.

The pictures ``runs/pfc_port_units.png`` and ``runs/pfc_port_metals.png``
are drawn from the final database by ``flow/common/render_units.py``.

Sign-off
--------

``signoff run signoff/pfc_port.toml -j 8 --record``, beside the top's
placement on 6 threads, 3,244 s::

  SIGNOFF FAIL pfc_port (not signed off): 24 passed; failed: lvs; open: routing, slack, electrical

======================  ============================================================
Check                   Result
======================  ============================================================
slack                   setup -118.8 ps at SS (338 endpoints), outputs -42.5 ps
                        (``deq_done_prio[2]``, 2 endpoints), hold -9.6 ps at FF on
                        ``mac_rx_data[127]`` and 7 more inputs
electrical              401 slew pins at SS, 177 at TT, 176 at FF
routing                 9 markers at the macros' read-data pin edges
lvs                     one short, ``g_bank[2].u_low.rdata[35]`` to VDD on M4
ir                      VDD 0.43%, VSS 0.39% (at most 0.8%)
clocks                  port register skew 49.8 ps (at most 58.8 ps)
drc, power, bench,      pass
gatesim, coverage,
mutants, equiv
======================  ============================================================

The LVS short is the router's marker at ``g_bank[2].u_low``. Its pending row
went in while the run was going, which read the list at its start, so the
verdict is FAIL rather than OPEN. A run of the LVS check alone afterwards
(``--only lvs``, its own ``--out``) reads the row and ends with LVS open.
