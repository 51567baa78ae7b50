pfc_port-17: clock tree at the routed estimate, full reroute after repair
=========================================================================

Commit ``3f066c8`` on the database of pfc_port-16's placement. The tree is
estimated on M5 at normal spacing, clock nets over 120 um get repeaters
(9 buffers on 7 nets), and the global-route stage repairs setup on the
routed estimate and routes again in full. 8_cts on 8 threads, 9_grt and
10_drt on 12.

A first try with a 80 um limit stopped in the tree stage (EST-0104, the
resizer needs parasitics before repair_clock_nets; it also warned that the
best repeater spacing is 184 um). A first global-route stage with hold repair
on the routed estimate was stopped after 35 minutes of hold repair (1,426
endpoints at up to -148.7 ps), so hold repair is no longer in that stage.

Clock tree (``reports/cts_summary.txt``, placement parasitics)::

  register insertion delay at slow: min 242.6 mean 316.1 max 369.5 ps, spread 126.9 ps over 7095 registers
  SRAM lead at fast: min -18.4 max 57.2 ps
  clock buffers        638
  hold buffers         2398
  repaired     slow     setup WNS   -31.3  TNS   -2061.3  hold WNS     7.8
  repaired     fast     setup WNS    55.7  TNS       0.0  hold WNS    -9.9

Global route (``reports/grt_summary.txt``), zero overflow before and after
repair (39.9% of resources)::

  routed       slow     setup WNS  -425.7  TNS  -45939.0  hold WNS   -96.8
  routed       fast     setup WNS   -33.4  TNS    -324.1  hold WNS  -148.7
  repaired     slow     setup WNS  -192.2  TNS  -37610.5  hold WNS   -89.8
  repaired     fast     setup WNS   -47.3  TNS    -282.5  hold WNS  -159.0

Hold at global route improved from -265.7 ps (pfc_port-16) to -148.7 ps.
The worst setup path after the reroute (``reports/grt_paths.rpt``) runs from
the register bus address ``req_addr[5]`` to ``u_port_regs.xoff_count``: an
INVx1 (``_66704_``) drives six loads through a 388 ps slew and takes 626 ps.
Its net changed in repair and had no route while the resizer judged it, so
its slew was not repaired; a repair on the routed database is the fix.

Detailed route (10_drt, 12 threads, 75 min, 34.7 GB peak): 30,624
violations after the first pass, 4 left at the end, all at macro pins on M4
(``reports/drt_violations.rpt``): three shorts between SRAM read-data pins
of ``g_bank[3]`` and ``g_bank[7]`` low halves and their wires (one with VSS)
and one spacing miss at a link macro's pin. No antenna violation.

Final extraction (OpenRCX, read for each corner,
``reports/final_summary.txt``)::

  extracted    slow     setup WNS  -470.0  TNS -256483.9  hold WNS  -126.5
  extracted    fast     setup WNS  -131.8  TNS   -2922.3  hold WNS  -211.7

Reading the SPEF warned that pins such as ``sram_clock_root:8`` were not
found: the SRAM branch's root buffer and its net share a name, so the
reader takes the net's internal nodes for the buffer's pins. The stage then
stopped on its path report (STA-0515), fixed in commit ``8428389``.
