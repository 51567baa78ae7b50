pfc_port-24: read-select clock branch, and the ECO on the routed database
==========================================================================

The partition rebuilt from synthesis in ``build/pfc_port`` on a new machine
(RTL ``0eb6bd7``), with the read-bank select registers on a clock branch of
their own (commit ``25f81a4``). The stages up to the detailed route and the
final stage ran the flow of commit ``ab94e32``; the ECO tries ran the
flows of commits ``5d980c7``, ``9747a40``, ``c48eb0e`` and ``39205b4`` in
turn. Stages up to the global route on 8 threads, the detailed route on
14 with nothing else large beside it.

Stage times
-----------

==============  ==========  ==========================================
Stage           Time        Note
==============  ==========  ==========================================
1_synth         125 s
3_pdn           79 s
5_gpl           561 s       with a CI run beside it
7_dpl           332 s
8_cts           1,048 s
9_grt           1,191 s     M2 at 0.30 (a first try at 0.48 overflowed)
10_drt          3,585 s     14 threads, peak 35.1 GB, 57 iterations
==============  ==========  ==========================================

Tree stage
----------

::

  register insertion delay at slow: min 249.2 mean 282.0 max 304.3 ps, spread 55.1 ps over 7127 registers
  read select registers: 280.5 ps at slow before, 249.2 ps after (1 levels up), read-data registers' mean 270.0 ps
  region feed stages   5
  SRAM lead at fast: min -17.6 max 56.9 ps
  repaired     slow     setup WNS   -32.0  TNS    -672.9  hold WNS     8.2
  repaired     fast     setup WNS    47.9  TNS       0.0  hold WNS     6.0

The select registers are the earliest registers of the partition now, which
widens the spread from 49.9 ps (pfc_port-23) to 55.1 ps.

Global route
------------

A first route held back 0.48 of M2 instead of 0.30, to bring the global
route's layer use nearer the detailed router's (checks-07: M2 +33.6%, M4
-15.9% of capacitance). It ended after 40 rip-up rounds and 62 minutes with
9 overflows (M2 1, M4 6, M5 2), and the stage stopped on GRT-0116. With
0.30 again::

  routed       slow     setup WNS   -46.7  TNS   -2254.6  hold WNS    17.6
  routed       fast     setup WNS    37.6  TNS       0.0  hold WNS    -3.4

The worst paths at global route run from the ``fab_tx_ready`` input into
the enables of the ``fab_tx_data`` registers (-46.7 ps on
``u_dequeue.fab_tx_data[106]``); the read-data path is not among the ten
worst there.

Detailed route and extraction
-----------------------------

The router ended with two markers, both on ``u_buffer_banks.g_bank[2].u_low``
read-data pin ``rdata[23]`` at 136.9 82.8 um: an M4 short with the macro and
a V4 cut in the via blockage inside the macro's east edge, the same pin edge
as in pfc_port-23 (``rdata[16]`` and ``rdata[50]``). The macro is turned
R180, so its pins face east into the channel, where the router takes a via
down onto the pin inside the blockage.

The ECO stage's extraction read::

  routed       slow     setup WNS  -167.4  TNS  -11411.2  hold WNS    25.3
  routed       fast     setup WNS    22.2  TNS       0.0  hold WNS    -7.6

The worst path again starts at a read-bank select register
(``rd_bank_q[2]`` to ``rd_data[111]``). Its clock skew fell from 67 ps to
23 ps (launch 267.9 ps, capture 245.0 ps extracted), but the data path
passes placement buffers that nothing resized: a BUFx5 driving 57 fF at
193.9 ps and a BUFx2 driving 51 fF after which the next gate takes 396.9 ps.
That is the repair that the ECO makes on the extraction.

ECO on the routed database
--------------------------

Four tries of the ECO stage on this layout, each with a fix of what stopped
the one before:

1. The repair stopped at once with ``EST-0104`` (inconsistent parasitics
   state): the fill's removal after the parasitics had been read left nets
   marked invalid. The extraction is now read again over a fresh estimate
   right before the repair.
2. ``repair_design`` buffered 235 slew violations, and ``repair_timing``
   stopped at its first move with ``GRT-0703``: removing a buffer merges the
   global routes of its two nets, and on the routed database no segment
   reached the buffer's pin. The repair now keeps every buffer.
3. The repair ran through::

     boundary stages      20 in 20 early groups
     hold buffers         158
     ECO: 55812 instances held in place for legalization
     ECO: 405 instances new, resized or moved, 876 nets to route again
     repaired     slow     setup WNS   -48.8  TNS   -3830.1  hold WNS     6.1
     repaired     fast     setup WNS    36.1  TNS       0.0  hold WNS     6.0

   Legalization moved only the new and resized cells (1,218.6 um in all,
   76.1 um at most), and 530 nets lost their wires. The incremental
   detailed route then read no violations on its first 20% of the die and
   1,544,825 at 30%, 2,477,840 at 60%, with 43 GB in use, and was stopped
   17 minutes in. Probes on the routed database, each stopped early:
   an incremental global route with no edit, then the router, read no
   violations on its first 20% of the die; an incremental global route
   around 200 resized buffers left every other net's guides as they were;
   routing after the fill was removed and placed again read none on its
   first 10%. The ECO's violations began in the router's third tenth, so
   the probes did not reach that part of the die.

   The database that the ECO had written just before its detailed route
   (kept outside the repository) was then checked by the router's own
   checker (``drt::check_drc``) without routing: it already held over
   80,000 markers, 10,000 of each kind at the report's cap (short, min
   area, rect only, metal spacing, end-of-line spacing and keep-out,
   enclosure, corner spacing) on the kept wires of ordinary nets and on
   VDD and VSS. The ECO had extracted its own input, and the extraction
   drops the detailed router's patches from the database that it runs on
   (the final stage writes its database before extracting for the same
   reason). The ECO now reads a SPEF written by an extraction in a session
   of its own (``flow/common/extract.tcl``).

Router markers at g_bank[2].u_low
---------------------------------

A marker-fix stage took the wires off the 266 nets whose pins span a box
2 um round the two markers and routed them again with every other wire
kept (2,941 s on 8 threads; the router stopped once on a pin without access
point, ``u_dequeue.d_len_m1[0][7]`` SE, whose net went too). It ended with
7 markers instead of 2, all the same kind at the same macro edge:
``rdata[23]``, ``rdata[35]`` and ``rdata[68]`` each with an M4 short to the
macro (one also to VDD) and a V4 cut in the blockage. The stage was taken
out of the flow, and the final database comes from the detailed route.
With pfc_port-23's reroute of the two marker nets alone, that is the second
attempt at this marker that failed; the first was the V4 blockage itself
(pfc_port-20), which moved the vias but did not stop them.

4. With the extraction written in a session of its own (30 s on 14
   threads), the repair gave the same figures as try 3 (it is
   deterministic), the router stopped once on a pin without access point
   and went on with that pin's three nets routed again, and the
   incremental detailed route began from sound wires: 30,223 markers after
   its first pass instead of millions, then 6,694, 5,211, 3,911, 3,626,
   3,534 and 3,385 after each later pass, at 8 to 10 minutes a pass on 14
   threads. It was stopped after the seventh pass, an hour in, as not
   converging within the session, and no database was written. The
   changed nets were 876 of 57,947; where the remaining markers lie was not
   read, since the router writes its report every tenth pass.

Final database
--------------

The final database, views and GDS of this run come from the detailed
route (``PORT_FINAL_FROM=10_drt``). The final stage's own figures, one
corner a session::

  extracted    slow     setup WNS  -167.4  TNS  -11411.2  hold WNS    25.3
  core_clk slow insertion delay: min  248.1 mean  285.6 max  308.3 ps, 7127 registers
  extracted    fast     setup WNS    22.2  TNS       0.0  hold WNS    -7.6  TNS   -47.6
  core_clk fast insertion delay: min  149.2 mean  196.0 max  224.5 ps, 7127 registers

The pictures ``runs/pfc_port_units.png`` and ``runs/pfc_port_metals.png``
are drawn from it by ``flow/common/render_units.py``.
