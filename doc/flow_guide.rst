Sulmona-PFC flow guide
======================

Sulmona-PFC is built in two levels on ASAP7. The partition ``pfc_port``
carries one port with its eighteen SRAMs and is hardened once. The top
``sulmona_pfc`` places it eight times in a row under a strip of shared
logic, and is built on the routed partition's final views. Synthesis runs in
OpenROAD-flow-scripts. The later stages are Tcl scripts of ours, run in
OpenROAD, each reading the previous stage's database and writing its own.

Before any stage, the technology set-up script reads the installed kit and
writes what both levels share: the routing layers of each level, the clock,
hold and don't-use cell lists, the per-layer resistance and capacitance for
the estimates, and the setup margin of each stage. The stages read it
together with the level's function-mode constraints, and a constraint that
matches nothing stops the stage.

The figures below name the runs that produced them, and the run table and
run records hold the rest.

Partition stages
----------------

Each stage writes ``build/pfc_port/<stage>.odb``, a log and a ``.time`` file
in ``logs/``, and its summaries in ``reports/``. The times below come from
run pfc_port-22 on 8 threads (its detailed route on 14, with nothing else
running) and from run pfc_port-27 on 14 threads. Run pfc_port-22 started
from the floorplan, so its synthesis time is taken from run pfc_port-19.

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 15 15

   * - Stage
     - Reads
     - Does and writes
     - pfc_port-22
     - pfc_port-27, 14 threads
   * - 1_synth
     - RTL of the design list, constraints, synthesis settings, don't-use
       list
     - Yosys mapping at the slow corner, without the platform's adder map
       or ABC. Writes the netlist and ``1_synth.odb``.
     - 114 s (pfc_port-19, 4 threads)
     - 138 s
   * - 2_floorplan
     - ``1_synth.odb``
     - Outline from the netlist's area at 54%, macro tiers, soft keep-outs
       over the bank channels, pins on M5, taps.
     - 8 s
     - 11 s
   * - 3_pdn
     - ``2_floorplan.odb``
     - M1 and M2 rails, M5 and M6 straps, the macro grid.
     - 66 s
     - 82 s
   * - 4_scan
     - ``3_pdn.odb``
     - Each ``DFFHQN`` rebuilt as the ``SDFH`` of the same drive and
       threshold voltage.
     - 12 s
     - 14 s
   * - 5_gpl
     - ``4_scan.odb``
     - Write-data buffers per bank channel, held at the channel mouths, then
       global placement.
     - 396 s
     - 549 s
   * - 6_stitch
     - ``5_gpl.odb``
     - Four chains by location, and the chain report.
     - 69 s
     - 94 s
   * - 7_dpl
     - ``6_stitch.odb``
     - Ties, port buffers, the ``scan_en`` tree, legalization, setup repair
       at the placement margin.
     - 305 s
     - 240 s
   * - 8_cts
     - ``7_dpl.odb``
     - Tier crossing, one tree per band and tier, SRAM branch, boundary
       branches, setup repair at the tree margin, hold repair.
     - 1,428 s
     - 1,102 s
   * - 9_grt
     - ``8_cts.odb``
     - Resistance-aware global route; its estimate written as one SPEF a
       corner beside the database.
     - 1,262 s (with the antenna repair, before 9_repair existed)
     - 1,278 s
   * - 9_repair
     - ``9_grt.odb`` and its SPEF files
     - Setup and hold repair on the routed estimate read from the SPEF,
       legalization, an incremental global route of the changed nets,
       antenna diodes.
     - not in the flow then
     - 109 s
   * - 10_drt
     - ``9_repair.odb``
     - Fill and decap, a via blockage inside the macros, detailed route.
     - 2,557 s on 14 threads
     - 4,272 s
   * - 10_vt
     - ``10_drt.odb``, its SPEF from ``extract.tcl`` (``10_eco_in.spef``)
     - Setup repair against the extraction by Vt swaps alone, every wire
       kept. The stage stops if a cell moved, appeared or changed its
       outline. Not in the default flow, see below.
     - not in the flow then
     - crashed on its first swap
   * - 10_eco
     - ``10_drt.odb``, its SPEF from ``extract.tcl`` (``10_eco_in.spef``)
     - Delay stages for early boundary groups, repair against the
       extraction, the new cells legalized with every other cell locked,
       the changed nets routed again.
     - 3,980 s on 8 threads (run pfc_port-25)
     - not run
   * - final
     - ``10_drt.odb``, or ``10_vt.odb`` or ``10_eco.odb`` with
       ``PORT_FINAL_FROM``
     - Final database, DEF, netlist, one SPEF for all corners, the abstract
       LEF with its supply straps cut into pieces.
     - 113 s
     - 93 s
   * - views
     - final database and SPEF, constraints without the clock's driving
       cell
     - Liberty and mean register insertion for the slow, typical and fast
       corners, one corner a session.
     - not recorded
     - not recorded
   * - gds
     - final DEF
     - ``final.gds`` through KLayout, with the kit's cell layouts and the
       SRAMs as empty cells.
     - not recorded
     - not recorded
The stage times of pfc_port-22 add up to about 1 hour 45 minutes from the
floorplan to the final stage. Run pfc_port-23 took 1,085 s for its global
route on 4 threads, 3,442 s for its detailed route on 10 threads (about
35 GB, so nothing else large may run beside it; a sign-off run beside it
was killed for memory once), and 141 s for its final stage. The record of run pfc_port-20 gives about 4
minutes for the final stage with the views and the GDS. The detailed route
peaks at about 35 GB (runs pfc_port-20 and -21), so it should not share the
machine with another large job. The ECO stage completed once, in run
pfc_port-25: 3,980 s on 8 threads, of which 53 minutes are the route
resumed in a fresh session (its first two passes, which rip up nothing,
take about 13 minutes each), with 32 GB at its peak.

Top stages
----------

The top's stages write to ``build/sulmona_pfc`` in the same way, and their
``.time`` files also record the peak memory. The times come from run
sulmona_pfc-10, built in one pass with ``TOP_THREADS=8``. The default is 4
threads. Run sulmona_pfc-12, on 7 threads, took about 1 hour 50 minutes
from synthesis to the merged GDS, 476 s of it for the filled grid, 1,480 s
for the global route and 2,916 s (13.5 GB) for the detailed route.

.. list-table::
   :header-rows: 1
   :widths: 12 24 44 20

   * - Stage
     - Reads
     - Does and writes
     - sulmona_pfc-10
   * - abstract
     - the partition's final LEF, Liberty views and insertion files
     - Copies them into the top's abstract folder (with
       ``TOP_PORT_VIEWS=final``).
     - not recorded
   * - 1_synth
     - top RTL without ``pfc_port``, constraints, the partition's LEF and
       slow Liberty
     - Synthesis with the partition as a hard block, unit hierarchy kept in
       the names.
     - 93 s
   * - 2_floorplan
     - ``1_synth.odb``, pin script
     - Die, partition row with 10 um channels, strip, south band, pins,
       taps.
     - 7 s, 0.6 GB
   * - 3_pdn
     - ``2_floorplan.odb``
     - Rails and straps from M1 to M9, the partitions' M6 pins joined from
       M7, bump feed points for the IR analysis.
     - 253 s, 4.6 GB
   * - 4_scan
     - ``3_pdn.odb``
     - Scan flop swap, as in the partition.
     - 10 s, 0.7 GB
   * - 5_gpl
     - ``4_scan.odb``
     - Unit regions, reset and relay registers held at their points, global
       placement of the strip.
     - 379 s, 4.0 GB
   * - 6_stitch
     - ``5_gpl.odb``
     - Chains 32 to 35 through the top's flops, the partitions' chains
       checked at the pins.
     - 49 s, 0.7 GB
   * - 7_dpl
     - ``6_stitch.odb``
     - Regions removed, blockages over the partition row, sites for the
       trunk, ties, port buffers, ``scan_en`` tree, setup repair at the
       placement margin.
     - 322 s, 5.0 GB
   * - 8_cts
     - ``7_dpl.odb``, partition views
     - Trunk, leaf trees, branches balanced to the partitions' registers,
       repair.
     - 500 s, 5.9 GB
   * - 9_grt
     - ``8_cts.odb``
     - Resistance-aware global route, guarded repair at the global-route
       margin, a second full route.
     - 1,712 s, 5.7 GB
   * - 9_hold_fast
     - ``9_grt.odb``, fast view alone
     - Hold repair at FF, incremental route of the changed nets.
     - 69 s, 4.3 GB
   * - 9_hold_slow
     - ``9_hold_fast.odb``, slow view alone
     - Hold repair at SS, the same way.
     - 51 s, 4.2 GB
   * - 10_drt
     - ``9_hold_slow.odb``
     - Fill and decap, detailed route, a stop on any antenna violation.
     - 1,840 s, 12.9 GB
   * - 10_eco_fast
     - ``10_drt.odb``, fast view alone
     - Extraction, hold repair at FF, the new cells legalized with every
       other cell locked, the changed nets routed again.
     - never run
   * - 10_eco_slow
     - ``10_eco_fast.odb``, slow view alone
     - The same at SS, with slew and setup repair before the hold repair.
     - never run
   * - final
     - ``10_eco_slow.odb``, or ``10_drt.odb`` with ``TOP_FINAL_FROM``
     - Final database, DEF, netlist, SPEF, extracted insertion per corner.
     - 119 s, 3.4 GB
   * - gds
     - final DEF
     - The top's GDS with ``pfc_port`` as an empty cell.
     - not recorded
   * - merge
     - the top's GDS, the partition's ``final.gds``
     - The partition's layout put into the empty cell, ``final.gds``.
     - not recorded

The recorded stages of sulmona_pfc-10 add up to about 90 minutes. The top's
final stage reads ``10_eco_slow.odb``, after the two ECO stages, unless
``TOP_FINAL_FROM`` names ``10_drt``.

Running and restarting
----------------------

``make pfc_port-<stage>`` builds the partition up to that stage, and ``make
sulmona_pfc-<stage>`` the top. ``pfc_port-synth``, ``pfc_port-place``
(legalization), ``pfc_port-final``, ``pfc_port-views`` and ``pfc_port-gds``
name the partition's other steps, and ``sulmona_pfc-synth``, ``-place``,
``-final`` and ``-gds`` the top's. ``make signoff`` rebuilds both levels
to GDS and signs them off, which takes several hours.
CI builds the partition through ``7_dpl`` and the top's synthesis on
provisional views.

A stage reruns when the content of its inputs changes: its scripts, the
constraints, the technology set-up or the database it reads. Each stage has
a stamp in ``stamps/`` that holds a digest of those files, and the stamp is
rewritten only when the digest changes, so dates do not matter. A fresh
checkout whose ``build/`` is a link to a cache folder therefore reuses the
stages that its changes do not touch. To run a stage again with the same
inputs, delete its stamp. That stage and all later ones then run. ``make
-o`` can hold a file as it is, but run sulmona_pfc-09 built its stages on
three different sets of partition views that way, so hold only files that
are known to match.

The partition's final stage reads ``10_drt.odb``. ``PORT_FINAL_FROM=10_vt``
adds the Vt swaps against the extraction, and ``PORT_FINAL_FROM=10_eco``
reads the ECO that also buffers and routes again. ``TOP_PORT_VIEWS`` chooses the
partition views that the top is built on:

* ``provisional`` takes the ports from the partition's RTL and the pins
  from its pin plan, and serves CI,
* ``floorplan`` takes the pins and supply pins from the partition's power
  grid,
* ``placed`` and ``clocked`` write abstracts from the placed partition or
  from its clock-tree database, one corner a session,
* ``final``, the default, takes the routed partition's hand-off views.

The clocked views let the top start before the partition is routed, but
they read the partition's register insertion at 253 ps at SS against 341 ps
once routed (run pfc_port-21), so the hand-off top is built on the final
views.

The top's targets depend on the partition's views. Through them, ``make
sulmona_pfc-<stage>`` checks the partition's stamps, and any change
there rebuilds the partition from the changed stage before the top starts.
A new partition view then changes the top's synthesis stamp, so the whole
top is built again. The shared stage script and the technology set-up's
output are inputs of all stages of both levels, so an edit there rebuilds
both. Run ``make -n`` before a top target after any such edit. To try a change on the partition without
touching the views that the top reads, build it in a separate folder by
setting ``PORT`` and ``TECH_DIR`` on the make command line. Run pfc_port-23
was built that way.

Settings we chose
-----------------

Each setting below was decided by a run, or derived in the plan where no
run is named.

.. list-table:: Technology set-up, both levels
   :header-rows: 1
   :widths: 22 40 38

   * - Setting
     - Value
     - Decided by
   * - Capacitance estimate
     - Each layer's capacitance mixes the extraction rules' dense and
       isolated figures by track occupancy, 0.8 in the partition and 0.7 in
       the top.
     - Correlation of run checks-04 on pfc_port-21 and sulmona_pfc-09, which
       read the estimate 15.4% and 9.0% low at 0.6. Totals within 2% in run
       checks-06.
   * - Long-wire limit
     - Each ``repair_design`` call buffers signal wires over 150 um.
     - Extraction of run pfc_port-21, with 300 to 670 ps of wire delay on
       single nets of 400 um or more. First used in pfc_port-22.
   * - Clock cells
     - SLVT buffers, inverters and gates of x2 and larger.
     - Run pfc_port-22, whose LVT tree put the registers 375 ps behind the
       clock pin at SS. First built in the tree stage of pfc_port-23.
   * - Hold repair
     - RVT buffers up to x4, 6 ps margin after the tree.
     - Flat timing reads hold inside a partition 4 to 6 ps worse than the
       partition alone. The set-up script names no run.
   * - Setup margins
     - 60, 30, 15 and 0 ps at placement, tree, global route and detailed
       route.
     - Sulmona-PFC plan, Stage setup margins.

.. list-table:: Partition
   :header-rows: 1
   :widths: 12 50 38

   * - Stage
     - Setting
     - Decided by
   * - 2_floorplan
     - South tier on the core's south edge, 18 um bank channels, one middle
       band and a 20 um north band.
     - Run pfc_port-12 (5,147 overflows in the five-round estimate against
       12,957).
   * - 2_floorplan
     - MAC and pause pins shared over the south tier by macro width, about
       two to the micron, with a twelve-row routing margin under the tier.
     - Runs pfc_port-12 to -16 (397 overflows at the pause pins, then 80,
       then none).
   * - 2_floorplan
     - Link macros two rows apart.
     - Run pfc_port-20 (M4 spacing at their shared edge).
   * - 3_pdn
     - Macro grid halo of 0.3 um above and below the macros.
     - Runs pfc_port-18 and -20 (design review C19). The drop fell to 0.38%
       and 0.42% in run pfc_port-21.
   * - 5_gpl
     - One ``BUFx4f`` per bank channel on each write-data bit, held at the
       channel's mouth, its channel net held against repair. Placement
       timing- and routability-driven at density 0.60 with a 0.25 layer
       adjustment.
     - Runs pfc_port-02, -06 and -07 (18,638 overflows against 21,513
       without the routability mode).
   * - 7_dpl
     - A buffer tree on ``scan_en`` and a buffer on each switching port.
     - Sign-off of run pfc_port-17 (``scan_en`` on 7,096 pins). Fixed in
       pfc_port-18.
   * - 8_cts
     - Tree estimated at normal spacing on M5, repeaters on clock nets over
       120 um.
     - Run pfc_port-16 (a 369 um routed clock net and -266 ps of hold) and
       pfc_port-17.
   * - 8_cts
     - One tree per band and tier. The clock crosses the north tier in the
       nearest bank channel, and the middle band's and north tier's trees
       hang on the crossing's south mouth. A root more than 40 um from the
       mouth gets a separate feed buffer.
     - Runs pfc_port-18 (design review C15), pfc_port-19 (280 ps lost round
       a macro), pfc_port-20 and pfc_port-21 (87 ps against 38 ps estimated
       on a shared feed).
   * - 8_cts
     - Region feeds counted once, from the delay of their first stage.
     - Run pfc_port-22 (17 feed stages, 410 ps mean, 104 ps spread). At
       the tree stage of run pfc_port-23 the feeds take 5 stages, with
       281.7 ps mean and 49.9 ps spread.
   * - 8_cts
     - SRAM clock branch on the crossing's channel net, with a buffer
       beside each pair of macro clock pins fed from the channel's mouth.
     - Run pfc_port-20 (the macros clocked 230 ps late, C20). Run
       pfc_port-21 leads by 30 to 116 ps at SS and 4 to 72 ps at FF.
   * - 8_cts
     - Boundary registers in groups of at most 16 on separate branches,
       moved up the tree, the north band's late groups fed beside the clock
       pin, delay stages for groups more than 30 ps early.
     - Runs pfc_port-13, -17 and -21. Port skew 75 ps with 2 of 780
       registers over in the sign-off of pfc_port-22.
   * - 8_cts
     - The three read-bank select registers (``rd_bank_q``) on a clock
       buffer of their own, fed from one tree level higher a round until
       they lead the 256 read-data registers' mean by 20 ps at SS.
     - Run pfc_port-23, whose worst path lost 67 ps to their lag at
       extraction. At the tree stage of pfc_port-24 they moved from
       280.5 ps to 249.2 ps against the read-data registers' 270.0 ps,
       one level up.
   * - 9_grt
     - Layer adjustments M2 0.30, M3 0.20, M4 0.15 and M5 0.15 for routing
       only. Clock rules taken off before routing. 40 rip-up rounds.
     - Runs pfc_port-11 (stopped after 85 minutes of restarts), pfc_port-19
       and -20 (24 rounds needed). Holding back 0.48 of M2, to bring the
       global route's M2 and M4 nearer the detailed router's (checks-07:
       M2 +33.6%, M4 -15.9%), left 9 overflows after 40 rounds and
       62 minutes on pfc_port-24's tree database, so 0.30 stands.
   * - 9_grt
     - Resistance-aware layer assignment.
     - A route of pfc_port-21's tree database read -118.8 ps against
       -508.4 ps without it. Extracted setup went from -649.3 to -121.1 ps
       in pfc_port-22.
   * - 9_grt, 9_repair
     - Repair after the route, in a stage of its own that reads the route's
       estimate from a SPEF, with the changed nets routed again
       incrementally.
     - Runs pfc_port-22 (GRT-0183; the partition then went to detailed
       routing with no repair after the tree stage, and pfc_port-24 reached
       extraction with 490 slew pins and -167.4 ps) and pfc_port-26 (a repair
       in the route's own session stopped on GRT-0183, or, with the router
       not called, estimated changed nets from routes that no longer reached
       their pins). In pfc_port-27 a second full route after the repair
       moved untouched channel nets and read -60.9 ps, where the incremental
       route of the changed nets read -17.8 ps with hold met and 51 slew
       pins against 229.
   * - 9_repair, 10_eco, 10_eco_slow
     - Slew repair on the session's parasitics (``routed_slew.tcl``): loads
       over the limit split off behind a buffer at their centroid, drivers
       over it sized up one step.
     - Run sulmona_pfc-14: ``repair_design`` over the extraction found 19
       slew violations and changed nothing while 178 pins read over the
       limit; the script took that database's count to 0 on its estimate.
   * - 10_drt
     - Fill before routing, and a V4 blockage 48 nm inside each macro.
     - Run pfc_port-20 (M5 vias inside the macro edges). The router still
       placed such vias in pfc_port-21 and left one marker in pfc_port-22.
   * - 10_vt
     - Every Vt flavour of an ASAP7 cell has the same outline and pins, so
       cells swapped to a faster flavour keep every wire, and the stage
       needs no legalization or route. Its guard stops the stage on any
       other change, and fails as it should when the repair may also size
       cells up (nine cells resized on the global-route database of the
       trial before pfc_port-28). On a routed database the first swap
       crashes in the global router's callback (signal 11 in
       ``GRouteDbCbk::instItermsDirty``, run pfc_port-28), with or without
       routing layers set, so the stage is not in the default flow.
     - The extraction reads about 100 ps worse than the global route on
       nets beside the bank channels' mouths (C23), and buffers added there
       after routing detour (run pfc_port-25).
   * - 10_eco
     - The repair runs on an extraction written in a session of its own.
       Every cell that the repair leaves as it was is locked while the new
       and resized cells are legalized, and only the nets whose pins
       changed or moved lose their wires and are routed again. The repair
       keeps every buffer. A route stopped on a pin without access point
       resumes in a fresh session, and the incremental global route allows
       congestion so that it takes no wires off other nets. The stage is
       not in the default flow: on
       pfc_port-24 its route converged to 2 markers but the repair's
       channel nets detoured among the fixed wires and the extraction read
       -2,540 ps (run pfc_port-25).
     - The ECO of pfc_port-22 (a re-route of every net stopped at 2,833
       markers after 70 minutes) and the three ECO tries of pfc_port-24
       (EST-0104; GRT-0703 on a buffer removal; 2.48 million markers from
       the router's patches that its own extraction had dropped). Run
       pfc_port-18's 1.6 million violations with the untouched wires kept
       came from an ECO that also extracted its own input. Run pfc_port-25
       (the restart in the stopped session routed every net again; without
       ``-allow_congestion`` about 870 more nets lost their wires).
   * - final
     - The abstract's M6 supply straps are given in 5.4 um pieces.
     - The IR probe of run sulmona_pfc-10. The analysis feeds a block at
       one point of each pin shape, so whole straps took each partition's
       152 mA through one column of vias. On the filled top grid the drop
       was 2.71% with whole straps and 0.20% with pieces. Not yet in a
       build.

.. list-table:: Top
   :header-rows: 1
   :widths: 12 50 38

   * - Stage
     - Setting
     - Decided by
   * - 3_pdn
     - M8 and M9 filled with 1.8 um straps every 6.4 um, 56% of each layer.
     - The IR miss of sign-off run sulmona_pfc-10 (3.92%), the first to
       count the partitions' power. Its IR probe gave 4.11% on the earlier
       grid (1.6 um straps, M9 only under the bumps) and 2.71% filled. The
       top's sign-off is being run again on it.
   * - 5_gpl
     - Each partition's last reset register held above its reset pin, and
       the register-bus and reset relays held at points along the strip.
     - Runs sulmona_pfc-05 (-346 ps into a partition's reset) and
       sulmona_pfc-06 (-292 ps across the strip). Setup met at the tree in
       sulmona_pfc-07.
   * - 8_cts
     - Trunk levels on separate rows clear of the M6 straps, three
       times the minimum width and twice the spacing on M6 and M7, runs cut
       at 240 um, six stages from the root to a partition.
     - Runs sulmona_pfc-07 and -09 (rule dropped at five times the width,
       M6.W.3 at twice, nine stages of 55 ps at 120 um). In sulmona_pfc-10
       the rule held and the clock reached ``u_port7`` at 429 ps at SS.
   * - 8_cts
     - Trunk in SLVT, trunk and leaf nets held against later repairs once
       the trunk is balanced, the tree builder's own repair off, and sinks
       more than 80 um from their leaf driver given a buffer beside them.
     - Run sulmona_pfc-10, where repairs put three more buffers on the
       trunk, and its sign-off (a 141 ps clock slew at TT on a leaf net).
       At the tree stage of run sulmona_pfc-11 the partitions' clock pins
       lay within 22.5 ps of each other at slow.
   * - 8_cts
     - The driver of each leaf net whose register clock pins read over
       60 ps at SS on the estimate goes up one size a round, three rounds
       at most, before the balance.
     - Sign-off of sulmona_pfc-12 (two register-pipe leaves at 64.3 ps at
       TT). On a trial top built on pfc_port-24's clock-tree views it sized
       up five leaf drivers, and two leaves that already had a BUFx16f
       stayed at 67.0 and 73.5 ps at SS on the estimate.
   * - 8_cts
     - Branches balanced to the partitions' mean register insertion, read
       from the file beside each view.
     - Run sulmona_pfc-09, where the view's earliest and latest pins gave
       380 ps and the top's registers were padded to 750 ps.
   * - 9_grt
     - Resistance-aware route, repair on the routed estimate and a second
       full route, the repair ended by GRT-0183 under a guard.
     - A trunk trial before sulmona_pfc-10 (-7.6 ps against -135.1 ps),
       run sulmona_pfc-05 (GRT-0229) and run pfc_port-22.
   * - 8_cts, 9_grt
     - Hold from ``core_clk`` into ``ctrl_clk`` left out of the repairs that
       load both corners.
     - Run sulmona_pfc-06 (703 ps of control-clock latency at FF, up to 25
       hold buffers on a scan input's path). First left out in
       sulmona_pfc-07.
   * - 9_hold_fast, 9_hold_slow
     - Hold repaired once at each corner, fast first, with that corner's
       partition view alone.
     - Sign-off of sulmona_pfc-09 (-41 ps at SS and -263 ps at FF). In
       sulmona_pfc-10 the fast stage took -427.7 ps to +6.1 ps with 44
       buffers, and sign-off read -4.4 ps.

Tool limits
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Limit
     - How the flow goes round it
     - Found in
   * - After a repair on a resistance-aware global route, the router's
       incremental 3D maze route of a changed net fails with GRT-0183
       (heap underflow).
     - The partition repairs from the route's estimate written to a SPEF
       (``9_repair``), with the placement estimate as the resizer's source
       so that it never calls the router, and routes the changed nets once
       at the end (``global_route -end_incremental``).
       The top's repairs run under a guard that ends them on this error and
       routes the design again in full. What is left goes to the ECO stage.
     - pfc_port-22, pfc_port-26
   * - In incremental mode the router's edge usage counter wraps
       (GRT-0229).
     - The top repairs on the routed estimate, legalizes and routes again in
       full. The hold stages route only the changed nets.
     - sulmona_pfc-05
   * - On 14 threads, the estimate taken in the session right after
       ``global_route -end_incremental`` read the design as if it had no
       wire (+40.1 ps of setup, no slew pins), while one thread, and the
       written database read back in a new session, gave -17.8 ps and 51
       slew pins. Both databases held the same guides.
     - The repair stage's "routed" lines are not used at 14 threads. The
       figures of record come from the database read back.
     - pfc_port-27
   * - Under congestion the router drops a clock net's wide rule one net at
       a time and starts its rip-up rounds again (GRT-0273).
     - The partition's clock rules come off before routing. The top's trunk
       gets separate rows and a narrower rule.
     - pfc_port-11, sulmona_pfc-09
   * - ``make lvs`` of OpenROAD-flow-scripts checks nothing here, since the
       ASAP7 platform names no LVS deck, and our stages write no results in
       its folders.
     - The sign-off command's LVS is the project's LVS.
     - the platform
   * - ``write_timing_model`` counts the clock port's driving cell into
       every arc.
     - The views read a copy of the constraints whose driving cell covers
       every input but the clock. Each view is written in a session with
       one corner.
     - partition views
   * - With several corners in one session, a timing view gets the slow
       clock-to-output, each stage reads the slow partition view into all
       corners, and the gated control clock takes the slow latency at FF.
     - One corner a session for views and hold stages, each corner's
       partition view read for its corner, and the flow's two-corner
       figures for the control clock not trusted (design review C25).
     - sulmona_pfc-06, sulmona_pfc-10
   * - OpenSTA passes no edge through a clock gate whose test enable is held
       at 1.
     - The shift constraints put a combinational generated clock on the
       control clock gate's output.
     - design review R7
   * - ``scan_replace`` does not handle ASAP7, and ``repair_design`` leaves a
       net alone while case analysis holds it constant.
     - Flops are swapped and stitched by odb. The case analysis on
       ``scan_en`` is lifted for one repair.
     - pfc_port-17
   * - The global placer treats any region as a fence and can diverge
       (GPL-0305, GPL-0304). Detailed placement crashes on grouped cells
       with padding.
     - The partition holds buffers at anchors instead of regions. The top
       removes its unit regions before detailed placement and adds its
       blockages only then.
     - pfc_port-03, -05, the top's placement
   * - ``insert_buffer`` appends a number to the names it is given and moves
       the driver rather than the loads. A net named as its driver is
       declared twice in the netlist.
     - Scripts find new buffers by prefix and nets by their driver, name
       nets apart, and the final stage renames any clash.
     - pfc_port-17, -20
   * - ``repair_design`` judges each net on its own Steiner estimate, not on
       the parasitics that the session holds, so a net whose routed wire
       takes its far loads over the slew limit is not repaired.
     - ``flow/common/routed_slew.tcl`` after each ``repair_design`` that
       works over a routed estimate or an extraction.
     - sulmona_pfc-14
   * - Cell padding is not kept in the database (DPL-0033).
     - Fixed SRAM clock buffers stand without padding, and each repair sets
       padding again.
     - pfc_port-21
   * - Over an extraction alone, nets that the repair changes get wire-load
       models (EST-0027).
     - The ECO estimates placement parasitics before it reads the SPEF.
     - ECO of pfc_port-22
   * - ``extract_parasitics`` drops the detailed router's patches from the
       database that it runs on.
     - The final stage writes its database before it extracts, and each
       ECO stage reads a SPEF that ``flow/common/extract.tcl`` writes in a
       session of its own.
     - ECO of pfc_port-24
   * - On a routed database, removing a buffer merges the global routes of
       its two nets and can find no segment at the buffer's pin
       (GRT-0703).
     - The ECO's ``repair_timing`` keeps every buffer
       (``-skip_buffer_removal``).
     - ECO of pfc_port-24
   * - The resizer refuses to start while nets edited since the last
       estimate are marked invalid (EST-0104).
     - The ECO reads its parasitics again right before the repair, after
       the fill is removed.
     - ECO of pfc_port-24
   * - The detailed router, stopped by a pin without access point
       (DRT-1231), starts a second ``detailed_route`` in the same session
       from its stopped state and routes every net again. Loaded afresh
       from a routed database, it keeps every net that has wires, but it
       can stop on such a pin even with nothing changed (the scan-enable
       pin of one register in pfc_port-24's routed database).
     - The ECO stage unroutes the nets at that pin, writes its database and
       ends with code 3; ``flow/common/eco_stage.sh`` runs the route alone
       in a fresh session (``flow/common/eco_route.tcl``), at most three
       times.
     - ECO of pfc_port-24; a reload of its routed database with one net
       unrouted ended its first pass with 37 violations
   * - The global router counts M5 over a macro as free.
     - A V4 blockage inside each macro, which the detailed router does not
       always respect.
     - pfc_port-20, -21
   * - The kit's LEF has no antenna rules and the platform names no diode.
     - The top's detailed-route stage stops on any antenna violation.
     - the kit
   * - The kit's deck forbids an M6 or M7 width that is an even multiple of
       the minimum (M6.W.3), and wants wider via spacing on V6 and V8 than
       the grid generator's default.
     - The trunk rule is three times the minimum width, and the top's grid
       sets a wider cut pitch.
     - sign-off of sulmona_pfc-09

Correlation and margins
-----------------------

Each stage checks setup against a margin of its own (Sulmona-PFC plan,
Stage setup margins): 60 ps at placement, 30 ps after the tree, 15 ps at
global route and none after detailed route, where sign-off's uncertainty
and derates apply. Hold repair after the tree keeps 6 ps. Two results are
required of the routed levels. The global-route estimate must agree with
OpenRCX within 5% in capacitance per layer and in delay on the 200 worst
setup paths, and every endpoint that meets its 15 ps margin at global route
must still meet after detailed route and extraction. ``make
check-correlation`` and ``make check-margin`` measure both on each level's
global-route database (the top's last hold stage) against its final
extraction, at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Figure
     - Level
     - checks-04 (pfc_port-21, sulmona_pfc-09, occupancy 0.6)
     - checks-06 (pfc_port-22, sulmona_pfc-10, occupancy 0.8 and 0.7)
   * - Wire capacitance, estimate against extraction
     - partition
     - -15.4%
     - +0.6%
   * - 
     - top
     - -9.0%
     - -1.8%
   * - Worst layer
     - partition
     - M4 -29.9%
     - M2 +34.0%
   * - 
     - top
     - M6 -19.3%
     - M5 +79.7%, M7 +70.9%
   * - Delay error on the 200 worst setup paths, worst
     - partition
     - 24.5%
     - 20.7% (mean -2.8%)
   * - 
     - top
     - 41.4%
     - 30.0% (mean -15.2%)
   * - Endpoints that meet 15 ps at global route and fail after extraction
     - partition
     - 443 of 16,185
     - 88 of 16,627
   * - 
     - top
     - 403 of 15,407
     - 280 of 15,411
   * - Worst slack, global route and extracted
     - partition
     - -361.5 and -648.7 ps
     - -109.6 and -143.2 ps
   * - 
     - top
     - -65.0 and -248.7 ps
     - -70.5 and -149.6 ps

Both results still fail. The calibration brought the totals within 2%, but
the global route puts more wire on M2 than the detailed router does and
less on M4, and the top's M5 and M7 carry so little wire that small lengths
give large ratios. The endpoints that lose their margin are the fabric
outputs at the top (design review C22) and, in the partition, the read
register and the register response behind placement-stage buffers that no
repair has resized (C23). The ECO stage is meant for both. The margin
check's sessions read -143.2 ps on the partition's extraction where the
final stage and sign-off read -121.1 ps, and that gap has not been traced.
