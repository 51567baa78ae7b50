pfc_port-28: the partition on the RTL of the five changes
=========================================================

The partition from synthesis on the RTL of commit ``3a07533`` (design review
C26 to C30), with the flow of pfc_port-27 and three changes made during the
run: the repair stage removes no buffer, the detailed route ends after 30
passes, and a new stage that swaps cells to faster Vt flavours against
the extraction with every wire kept (``10_vt``) was tried. Stages on 12 threads to the
repair, the detailed route on 14.

A trial of the same flow on the RTL of commit ``2a218ee`` (the credit,
drop and headroom changes and the first egress start rule) went to the
global route on 8 threads beforehand. Its placement put the start rule's
beat count first among the misses (-92 ps before repair, on
``u_dequeue.beats_read``), because that count added each read as it
issued, behind the bank grant. Commit ``3a07533`` makes it a sum of
registers, and in this run that endpoint starts at -91.6 ps on the
fab_tx_ready path into ``beats_near`` and is repaired at placement.

Stages
------

==========  ========  ==========================================================
Stage       Time      Result
==========  ========  ==========================================================
1_synth     179 s     58,043 cells, 7,309 flops (54,386 and 7,127 in pfc_port-27);
                      starting utilization 53.9%
5_gpl       616 s
7_dpl       223 s     182 endpoints short before repair, 4 after
8_cts       863 s     register insertion 282.9 ps mean, 61.3 ps spread at slow;
                      -3.6 ps setup, hold met after 696 hold buffers
9_grt       669 s     -9.4 ps (TNS -24.6 ps), hold -10.5 ps at fast, 272 slew
                      pins, no overflow
9_repair    85 s      second try, see below; read back -2.6 ps before the
                      repair, +16.1 ps and hold +6.0 ps at fast after it on the
                      estimate, 143 hold buffers
10_drt      7,203 s   first try stopped by the stage's two-hour limit, see below
10_drt      3,885 s   second try, 30 passes on 14 threads: 14 markers
10_vt       100 s     crashed on its first swap, see below
==========  ========  ==========================================================

The repair stage
----------------

The first try of the repair stopped on its first move::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  Error: 9_repair.tcl, 55 GRT-0703

The resizer had removed a buffer on the worst path (into
``req_wdata[21]``), and the incremental global route lost the pin of the
merged net. The repair now runs with ``-skip_buffer_removal``.

The first detailed route
------------------------

The route went down to 8 markers by its twentieth pass (32,033 after the
first pass, 7,998 after the second, 182 after the sixth and 14 after the
twelfth), each later pass taking about a minute. Its 53rd pass, on stubborn
tiles, stood at 90% with 8 violations for over 25 minutes, and the stage's
limit of two hours stopped it (exit 124) without writing a database. The
mutant runs of the testbench shared the machine on three threads for its
first 70 minutes. The route now ends after 30 passes, and a stage may take
three hours.

The second route ended after its 30 passes with 14 markers (3,885 s, 35 GB
at its peak), all at the macros' pin edges: 7 M4 shorts (three of them to
VDD or VSS, at ``g_bank[3].u_low`` ``rdata[66]`` and ``g_bank[7].u_low``
``rdata[60]``), 3 cut shorts, 3 spacing and 1 cut-spacing marker, at
``g_bank[1]``, ``g_bank[3]``, ``g_bank[4]`` and ``g_bank[7]``. It is the
class of pfc_port-23, -24 and -27 (9 markers there after 64 passes).

Extraction and the Vt stage
---------------------------

The extraction of the routed database (``10_eco_in.spef``, a session of its
own), read by the Vt stage over both corners::

  routed       slow     setup WNS  -100.1  TNS   -1522.5  hold WNS    16.0  TNS      0.0
  routed       fast     setup WNS    63.3  TNS       0.0  hold WNS    -2.4  TNS     -3.1
  slew violations      616

Against pfc_port-27 the worst setup miss is 18.7 ps smaller and the total
is an eighth (140 endpoints, -1,522 ps, against -11,874 ps), with the worst
path now into ``u_port_regs.reg_rsp_rdata[30]``; the slew pins went from
401 to 616. The extraction still reads about 100 ps worse than the global
route (C23).

The Vt stage (``repair_timing -sequence vt_swap``) started on the 140
endpoints and crashed on its first swap::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)

The same stage had swapped 8 cells on the trial's global-route database
without trouble. Without ``set_routing_layers`` it crashed the same way, so
the global router's callback on a routed database is the cause, and the
stage is left out of the default flow. The final stage reads
``10_drt.odb``.

The pictures ``runs/pfc_port_units.png`` and ``runs/pfc_port_metals.png``
are drawn from this run's final database by ``flow/common/render_units.py``.

Sign-off
--------

``signoff run signoff/pfc_port.toml -j 10 --record`` on the final database,
beside the top's synthesis and placement on 5 threads, about 32 minutes::

  SIGNOFF FAIL pfc_port (not signed off): 22 passed; failed: rtl, goals; open: routing, lvs, slack, electrical

======================  ============================================================
Check                   Result
======================  ============================================================
slack                   setup -100.1 ps at SS (115 of 16,910 endpoints, 1.573 ns in
                        all), worst into ``u_port_regs.reg_rsp_rdata[30]``; outputs
                        met; hold -1.1 ps at FF on ``mac_rx_data[94]`` (2 endpoints)
electrical              607 slew pins at SS, 280 at TT, 253 at FF
routing                 the 14 router markers
lvs                     2 shorts, ``g_bank[3].u_low.rdata[66]`` to VSS and
                        ``g_bank[7].u_low.rdata[60]`` to VDD, on V4
rtl                     4,254 of 6,430 registers' next states differ, 4,016 of them
                        behind registers that the check pairs with nothing (see
                        below)
goals                   die area 58,930 um2 (at most 58,800)
clocks                  port register skew 43.1, 47.5 and 54.5 ps at SS, TT, FF
                        (at most 58.8 ps)
ir                      VDD 0.40%, VSS 0.33% (at most 0.8%)
bench, gatesim,         pass; mutants catch 27 of 30 and 19 of 20 control in the
coverage, mutants,      partition's own draw
equiv, drc, power
======================  ============================================================

The ``rtl`` check leaves 940 RTL registers and 886 netlist registers
unpaired. Among them is every word but the first of the unpacked arrays in
admission and pause generation: the netlist names ``occ`` as one
flattened word, ``u_admission.occ[0][0]`` to ``[0][79]``, where the RTL has
``occ[0..7][0..9]``. The 238 paired registers that differ are all fed by
such words. The testbench passes on this netlist from three random starts
and from all ones, and ``equiv`` passes. Whether the check passed on the same
arrays in pfc_port-27 was not looked up, and the cause of the naming was not
traced.

The die grew because the floorplan sizes the core for 54% starting
utilization from the synthesized cells, and the five changes added 3,657
cells. Holding the die at the goal would put the starting utilization at
about 54.2%.

The pending rows for routing, LVS, slack and slew were written before the
run. Those for ``rtl`` and ``goals`` were written after it, so the verdict
is FAIL rather than OPEN.

After the run, the floorplan holds the core at the tallest height inside the
die-area goal. Run alone on this run's synthesized netlist, it gives a die
of 224.316 by 261.9 um (58,748 um2) at 54.1% starting utilization, with the
middle band at 69.33 um. No layout has been built with it yet.
