pfc_port-25: the ECO on the routed database of pfc_port-24
===========================================================

The ECO stage (``flow/pfc_port/10_eco.tcl``, flow of commit ``0a73606``)
on the routed database of run pfc_port-24 and its extraction, 8 threads,
3,980 s in all, then the final stage and its two one-corner reports on the
result. The partition flow's default final stage still reads
``10_drt.odb``; this run's database was not signed off and is not the
partition's hand-off.

Two causes found on the way
---------------------------

The earlier tries of this ECO (record of run pfc_port-24) routed every net
again. Two probes on pfc_port-24's routed database showed why:

- Reloaded in a fresh session with one net unrouted, the router keeps every
  net that has wires: its first pass ended with 37 violations (8 min 54 s,
  14 threads). Loaded with nothing changed, it stopped on the scan-enable
  pin of one register (DRT-1231, pin without access point). In the ECO's
  session the second ``detailed_route`` after such a stop started from the
  stopped router's state and routed every net again. The route now resumes
  in a fresh session (``flow/common/eco_stage.sh``, commit ``684e720``).
- The ECO's database had about 870 nets without wires beyond the repair's
  878: ``global_route -end_incremental`` takes the wires off every net that
  crosses a congested cell unless it is given ``-allow_congestion``. With
  it, 1,038 nets were left to route (commit ``0a73606``).

The run
-------

From ``eco_summary.txt``::

  routed       slow     setup WNS  -167.4  TNS  -11411.2  hold WNS    25.3
  routed       fast     setup WNS    22.2  TNS       0.0  hold WNS    -7.6
  boundary stages      20 in 20 early groups
  hold buffers         158
  nets routed again    876
  nets without wires   1038
  repaired     slow     setup WNS   -48.8  TNS   -3830.1  hold WNS     6.1
  repaired     fast     setup WNS    36.1  TNS       0.0  hold WNS     6.0
  router stopped on    3 nets (net6354, net7417, net8649), resumed in a new session
  router violations    2

The first route stopped on the same scan-enable pin (``net8649``); the two
large nets beside it were named by a warning line of the router's log, not
by the error (fixed afterwards in ``eco_error_nets``). The resumed route
took 53 minutes: 20,946 violations after its first pass, 612 after the
second, 54 after the fourth and 2 at the end, the same macro pin as in
pfc_port-24 (``g_bank[2].u_low`` ``rdata[23]``, M4 short and V4 in the
blockage, now at the pin at 136.9, 80.5 um). No antenna violations.

The extraction of the result (``final_report.tcl``, one corner a session)::

  extracted    slow     setup WNS -2540.3  TNS -200901.6  hold WNS   -12.4
  extracted    fast     setup WNS -1975.5  TNS  -70013.5  hold WNS    -4.5

Why it is worse
---------------

The worst path is a write-data bit into two macros
(``wr_data[18]`` to ``g_bank[7].u_low`` and ``g_bank[3].u_low``
``wd_in[18]``) through the repair's new buffer ``wire9800``. The nets on
each side of that buffer were routed with long detours: ``net7059``, a
two-pin net 10.3 um across (half perimeter), has 560 um of wire and
101 fF; ``net9794``, 88.6 um across, 768 um and 144 fF. Counted over the
whole database, 356 nets have more than twice their half perimeter plus
20 um of wire, against 214 in the routed database of pfc_port-24; the
worst are the repair's new write-data nets (``net9865``, 863 um for
79.8 um). Routed among fixed wires, the repair's nets in the write-data and
read-data channels found room only far from their pins. The repair's gain
on the estimate (-167.4 to -48.8 ps) is lost many times over.

The routed database of pfc_port-24 has detours of its own: the 214 nets
above are mostly read-data nets from the macros' pin edges
(``g_bank[5].u_low`` ``rdata[82]``, 356 um for 50.4 um). On the worst
setup path of pfc_port-24 (``rd_bank_q[2]`` to ``rd_data[111]``, -167.4 ps)
the placement buffer ``place5299`` (BUFx2) drives ``net5299``, 140.0 um
across, with 253.8 um of wire, and the gate after it takes 397 ps (design
review C23).

What follows
------------

The partition keeps pfc_port-24's final database (its views and GDS were
written again from ``10_drt.odb``). An ECO that adds buffers to the channel
nets cannot be routed among fixed wires here; the repair belongs before
the detailed route, with an estimate that sees the channels' detours, or
in a floorplan whose pin-edge channels hold their nets.
