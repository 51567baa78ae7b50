pfc_port-22 ECO: repair on the extraction, detailed route stopped
=================================================================

The ECO stage (flow of commit ``533a50e``) ran on the routed database of
run pfc_port-22 at 10 threads, with the machine otherwise almost idle.

What it did
-----------

It extracted the routed wires, measured the boundary groups on the extracted
tree, and repaired against the extraction::

  routed       slow     setup WNS  -121.1  TNS  -16865.0  hold WNS    11.2
  routed       fast     setup WNS    22.7  TNS       0.0  hold WNS    -6.5
  boundary stages      25 in 16 early groups
  hold buffers         194
  nets routed again    1898
  repaired     slow     setup WNS   -59.4  TNS   -4840.5  hold WNS     6.3
  repaired     fast     setup WNS    22.7  TNS       0.0  hold WNS     6.0

repair_design buffered 210 slew violations (147 buffers) and resized 12
cells, and repair_timing then stopped at -59.4 ps. The repair's own nets had
no parasitics: the timer read the extraction for every other net and fell
back to wire-load models for those (``EST-0027``), so the -59.4 ps rests on
new nets with almost no wire.

Detailed route
--------------

The stage then takes the wires off every net and routes them all again on
the updated guides. The markers fell from 25,885 after the first iteration
to 3,801 after the fourth and then only to 2,833 after the eighth, 70
minutes into the route, with 30 to 35 GB in use. The run was stopped there,
since the partition of run pfc_port-23 was waiting for the machine, and no
database was written.

Follow-up
---------

- The ECO now gives the changed nets the placement estimate beneath the
  extraction (flow/common/eco.tcl), so the repair sees their wire.
- The first full ECO is run on pfc_port-23, whose tree and global route
  start closer to closure.
- The slow convergence of the full re-route has not been traced.
