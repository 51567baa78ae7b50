pfc_port-24 sign-off
====================

A full ``signoff run -j 12 --record signoff/pfc_port.toml`` on the final
database of run pfc_port-24 (from its detailed route, no ECO), with the
machine otherwise idle, took about 51 minutes and ended::

  SIGNOFF FAIL pfc_port (not signed off): 24 passed; failed: lvs; open: routing, slack, electrical

``lvs`` fails only because its pending row covered nothing: LVS itself
passes on this layout (one short in pfc_port-23). The row is removed.

==========  =============================================  =============================================
Check       pfc_port-24                                    pfc_port-23
==========  =============================================  =============================================
slack       setup -167.4 ps SS (354 endpoints, 8.2 ns in   setup -169.5 ps SS (339 endpoints, 8.0 ns),
            all), outputs -31.0 ps SS (3 of 409), hold     outputs -59 ps SS, hold -9.0 ps FF (40 scan
            -7.6 ps FF (12 paths into scan inputs)         paths)
electrical  490 slew pins at SS (worst a write-data        428 slew pins at SS
            channel buffer input, 1.447 ns), 1 pin over
            its capacitance limit
routing     2 markers at g_bank[2].u_low ``rdata[23]``     5 markers at the same macro edge
lvs         passes                                         1 short (VSS to a read-data net)
clocks      port skew 37.5 ps at SS, 41.9 ps at TT, 0 of   port skew 42 ps SS, 51 ps FF
            777 over; clock slew 35.5 ps at TT
ir          VDD 0.42%, VSS 0.38% (at most 0.8%)            VDD 0.40%, VSS 0.37%
mutants     26 of 30 (86.7%), control 18 of 20 (90%)       26 of 30, 18 of 20
==========  =============================================  =============================================

DRC, equivalence, crossings, power, bench, coverage, gate simulation,
constraints, exceptions, corners, macros, placement and the area goals pass.
``--record`` wrote the run's 16 figures into ``runs/signoff.csv``.

The worst setup path is the read-data select path again
(``rd_bank_q[2]`` to ``rd_data[111]``): its clock skew is 23 ps instead of
67 ps, and the rest is the data path's unresized placement buffers, for the
ECO (see the run record). The mutants' survivors this run are numbers 6, 16,
27 and 29 of the full set and 100 of the control set, as the sign-off log
names them.

Second run on the same database
-------------------------------

The partition's final stage, views and GDS were written again from the
same ``10_drt.odb`` after the ECO of run pfc_port-25 (whose result is not
used), and ``signoff run -j 8 --record signoff/pfc_port.toml`` ran on them
beside the top's flow, about 88 minutes. It ended::

  SIGNOFF OPEN pfc_port (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures above unchanged (``--record`` left ``runs/signoff.csv`` as
it was): LVS passes now that its stale row is gone, and routing, slack and
electrical stay open on their pending rows.
