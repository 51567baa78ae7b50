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
10_drt      7,203 s   stopped by the stage's two-hour limit, see below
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
