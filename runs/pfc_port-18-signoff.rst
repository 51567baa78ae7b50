pfc_port-18 sign-off run
========================

``signoff run -j 10 --record signoff/pfc_port.toml`` on the routed partition
of run pfc_port-18 (``final.odb``, ``final.gds``, commit ``345e395``).
Verdict: SIGNOFF FAIL, in about 48 minutes, next to a CI trial.

Passed: lock, design, size, bench (rx 108.84, tx 108.83 Gb/s), coverage,
mutants, placement, macros, grid, drc, corners, sdc, constrained,
exceptions, goals. Not applicable: frozen, rebuilt, antenna (the kit has no
antenna rules), levels, faults.

With the clock nets named apart from their buffers, every netlist check ran
and found nothing: gatesim, equiv, rtl, structure, crossings, power, lvs and
parasitics report only that their pending rows from run pfc_port-17 have
nothing left under them, which is the command's FAIL. Those rows are removed.
The project's scan flush of the final netlist passes as well
(``make check-scan-port``: 4 chains of 1,773 to 1,774 flops, 72 bits through
each).

Open, each a row in ``signoff/pending``:

==========  =============================================  =============================================
Check       pfc_port-18                                    pfc_port-17
==========  =============================================  =============================================
slack       setup -298 ps SS (501 endpoints), hold         setup -470 ps (1,901), hold -212 ps FF
            -215 ps FF, -181 ps SS (154 endpoints)
clocks      port skew 197 ps, 22 of 782 port registers     227 ps, 201 of 782 over
            over
electrical  659 pins over the slew limit at SS (worst      7,862 pins, nearly all SE pins of the
            0.73 ns, long routed nets), 1 over the         unbuffered scan_en (670 ns)
            capacitance limit
routing     1 M4 spacing miss at a macro pin               4 misses (3 shorts)
ir          VSS drop 1.77% against 0.8%, at a clock        not run (netlist stopped yosys)
            repeater in the north band
==========  =============================================  =============================================

The slack and port-skew misses come from the tree as routed (design review
C15) and from the missing post-route repair (see the run record of
pfc_port-18). The IR drop was measured for the first time; the worst point
is a clock repeater beside the north tier, and it has not been analysed
yet.
