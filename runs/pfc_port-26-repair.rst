pfc_port-26: repair on the global route's estimate
==================================================

The partition from the clock-tree database of run pfc_port-24 (RTL
``0eb6bd7``, stages up to ``8_cts`` unchanged), with a repair after the
global route, which the partition had not had since pfc_port-22 (design
review C23). Flow of commit ``64d5de1``. The global route and repair ran on
4 to 10 threads beside the top's slow-corner ECO and a detailed-route
trial, the detailed route on 14 threads alone.

Why
---

On pfc_port-24's global route the worst read-data path met (+16.9 ps) but
ran through a BUFx2 of the placement stage driving 47.2 fF at 308 ps of
slew (641 ps at the next gate's pin, with 205 ps of wire delay); at
extraction the same path read -167.4 ps. The global route's estimate
counted 244 pins over the slew limit, and nothing repaired them: the tree
stage's repair had worked on the placement estimate, and the global-route
stage made none.

Three tries at the repair
-------------------------

1. **In the route's session, under a guard** (as the top does). The first
   ``repair_design`` iteration stopped with GRT-0183 (``net9736``: heap
   underflow during the router's incremental 3D maze route), so nothing
   was repaired; the stage then failed its placement check on the padding
   of ``sram_clock_buffer_4``.
2. **In the route's session, from its own estimate read back as SPEF.**
   The estimate written by ``estimate_parasitics -global_routing
   -spef_file`` and read back over a placement estimate reproduced the
   route's figures within 1.6 ps (-45.1 against -46.7 ps). But the resizer
   still took changed nets from the global routes, which no longer reached
   their pins (EST-0026, over 1,000 warnings), and its setup repair made no
   progress (-45.1 to -47.1 ps in 420 iterations). After the repair
   (97 buffers for 146 slew violations, 111 hold buffers) and a second
   full route: -49.7 ps, TNS -2,901.7 ps, 197 slew pins. Its detailed route
   (10 threads) was stopped in its fourth pass at 9,475 violations, after an
   hour, to free the memory for the third try.
3. **In a stage of its own** (``9_repair``, committed): the route's stage
   writes its estimate as one SPEF per corner; the repair stage reads them
   over a placement estimate in a session without routes, repairs, adds
   the routed-slew repair, legalizes and routes again in full.

Third try, global route and repair
----------------------------------

``reports/grt_summary.txt`` (9_grt, 1,834 s on 4 threads)::

  routed       slow     setup WNS   -46.7  TNS   -2254.6  hold WNS    17.6  TNS      0.0
  routed       fast     setup WNS    37.6  TNS       0.0  hold WNS    -3.4  TNS    -10.8
  slew violations      244

``reports/repair_summary.txt`` (9_repair, 1,957 s on 4 threads)::

  read back    slow     setup WNS   -45.1  TNS   -2059.6  hold WNS    17.4  TNS      0.0
  read back    fast     setup WNS    38.9  TNS       0.0  hold WNS    -3.5  TNS    -12.2
  slew violations      240
  routed slew  42 nets with loads over the slew limit split by a buffer, 23 of 23 drivers over it sized up
  hold buffers         111
  routed       slow     setup WNS   -48.4  TNS   -2792.5  hold WNS    20.5  TNS      0.0
  routed       fast     setup WNS    36.5  TNS       0.0  hold WNS     0.2  TNS      0.0
  slew violations      205

The setup repair stopped at -47.1 ps again ("unable to repair"): the worst
paths are the ``fab_tx_ready`` input into the enables of the
``fab_tx_data`` registers, with 296 ps left by the 880 ps input budget and
already rebuffered and cloned. The read-data path now meets at the route's
estimate (``rd_bank_q[0]`` to ``rd_data[255]``, +3.4 ps).

The worst slew pins after the second route are the inputs of the
write-data channel buffers at the channel mouths: ``net7005``, a BUFx2 of
the placement stage at (94, 151) um driving two channel buffers at
(145, 151) and (196, 151) um, carries 76.5 fF of routed wire for a half
perimeter of 102 um, about four times its length, and reads 1.36 ns. The
repair sees 102 um; the global route has detoured the net round the
crowded row of channel mouths. The split behind a buffer cannot help such
a net, whose every load is far.

Detailed route
--------------

The detailed route of the third try (``10_drt`` on 14 threads, from
``9_repair.odb``) was cut off in its first iteration (32,717 violations after
pass 0) when the machine was shut down, and its build folder was lost with
it. No routed database or extraction of this run exists; run pfc_port-27
builds the same flow again from synthesis.
