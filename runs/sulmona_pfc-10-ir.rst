sulmona_pfc-10: IR drop of the top
==================================

Sign-off run sulmona_pfc-10 failed its static IR drop check with 3.92% on
VDD and 3.64% on VSS against the top's 1.7%, worst at the centres of
``u_port4`` and ``u_port6``. Run sulmona_pfc-09 had passed on the same grid.

Cause
-----

The run of -09 counted no partition power: its total was 21.0 mW, the top's
own cells alone. From -10 on each partition counts with the 106.4 mW of its
own sign-off run, 851 mW of the 874 mW in all, so -10 is the first IR
analysis of the top with its real load.

The analysis feeds a block's current into the grid at one point of each of
its supply pin shapes. The abstract gave each M6 strap of the partition as
one shape across the whole partition, so every partition's current entered
the top's grid through the single column of M6 to M7 vias nearest its centre
line. In ``ir/VDD.current.csv`` of the sign-off run, 162 mA of ``u_port2``'s
current crosses the vias at x = 585.5 um and next to none crosses the other
1,080 vias over the partition. The drop then follows the distance from that
column to the nearest VDD bump column: ``u_port2``, 11 um away, had the
least drop of the eight, ``u_port4``, 20 um away, the most.

Probes
------

A static analysis of VDD with OpenROAD's ``analyze_power_grid``, on the
top's power-grid database, with the sign-off run's layer resistances and
feed points and each partition at 106.4 mW (the top's own cells left out),
gave these worst drops:

=====================================  =============  ==========
Grid                                   Supply pins    VDD drop
=====================================  =============  ==========
M8 1.6 um every 10 um, M9 every 50 um  whole straps   4.11%
M8 and M9 1.8 um every 6.4 um          whole straps   2.71%
M8 and M9 1.8 um every 6.4 um          5.4 um pieces  0.20%
=====================================  =============  ==========

The probe was a diagnosis only and is not one of the project's checks.

Fix
---

- The top's M8 and M9 carry no signals, so they are filled with 1.8 um
  straps every 6.4 um per rail (56% of each layer), and every bump feeds
  all the M9 straps of its net under its pad (flow/sulmona_pfc/3_pdn.tcl).
- The partition's abstract gives each M6 supply strap as 5.4 um pieces
  (flow/pfc_port/supply_pins.py, run after the final stage), so the
  analysis feeds the current along the straps, as the partition's cells
  draw it. The pieces cover the same metal as the straps.

Both take effect in the next top build; the sign-off figure will come from
its run.
