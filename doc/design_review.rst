Design review
=============

The plan was reviewed before design work started, by reading it against the
requirements and working concrete cases through it. Each finding below gives
the failing case, its severity, the change made to the plan, and the test or
run that covers it. A second reading of the plan later added the cases C1 to
C5. The change of the partition floorplan (south tier on the core's edge,
run pfc_port-12) was reviewed the same way and added C6 to C11. The fabric
output slice that the top gained after the RTL freeze reopened R5 and added
R13, and a recount of the reset stages added R14. Reading the clock figures
against the plan added R12 and R15. Five defects shown at the block's pins
on the RTL with the slice added C26 to C30. The state column says what
has been run so far, and names the run. The testbench runs are those of the
Sulmona-PFC plan, Verification plan, on the RTL of the trial netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - 64-byte frames back to back on one priority. With one cell command
       in flight per port, the eight-cycle loop between scheduler and
       partition allows one cell every eight cycles, about 54 Gb/s.
     - high
     - The scheduler issues grants of many frames, two may be queued in a
       partition, and the partition runs them frame by frame.
     - Testbench run ``scheduler`` (64- and 65-byte frames on one
       priority) and the ``workload`` figure ``tx_gbps``.
     - passes: ``scheduler`` run, and ``workload`` gives ``tx_gbps`` 108.83
   * - R2
     - A priority with fewer credits than its head frame starts the frame
       and stops part way, so other priorities wait and pause frames go out
       on a priority that the fabric accepts.
     - high
     - A grant reserves credits, a frame starts only when the rest of the
       grant covers it, and unused credits are refunded.
     - Testbench run ``scheduler``: credits of one priority withheld.
     - passes: ``scheduler`` run
   * - R3
     - A core reset alone stops the control clock or runs it at core rate,
       and the phase of the control clock after the reset is unknown to the
       AXI master.
     - high
     - Both resets are synchronized on ``core_clk``, the divider is held only
       while both are asserted, and ``ctrl_phase`` is an output.
     - Testbench run ``resets``: the master follows ``ctrl_phase``, and
       ``rst_n`` is released on either core edge.
     - passes: ``resets`` run
   * - R4
     - A register access in flight when one domain is reset alone is lost or
       answered with the data of another access.
     - high
     - The core half of the bridge keeps a busy flag cleared only by the
       response or a core reset. A pending access gets SLVERR on a core
       reset, and after a control reset the control half waits for the flag.
     - Testbench run ``resets``: each reset in each cycle of a read and a
       write to port 7, then a checked access.
     - passes: ``bridge`` run (44 cycles of each access)
   * - R5
     - ``fab_tx_ready`` falls at full rate and a four-entry skid buffer
       behind registered stages loses beats or never raises ready again.
       Reopened after the freeze: with no register on the beat path, the
       outer partitions' beats miss the fabric output budget by 146 ps at
       SS (``output_setup``, run sulmona_pfc-10) and the flat timing check
       by 175 ps.
     - high
     - First, no register in the top on the beat path. Now a two-entry
       register slice per port beside the fabric pins, with the valid, the
       beat and the ready to the partition all from registers. It passes a
       beat every cycle while ``fab_tx_ready`` is high and holds exactly two
       while it is low. A cell is released when its last beat enters the
       slice (R13).
     - Testbench run ``stalls``: ready low for 1 to 10 cycles at every beat
       offset. Fabric output budgets at the top's sign-off, flat timing
       from the egress register to the slice.
     - open: in the RTL every bench run passes with the slice (bench-03,
       commit ``f053ae1``). The fabric output budgets and the flat timing
       check have not been measured since run sulmona_pfc-10 (-146 ps) and
       checks-06 (-175 ps), both without the slice. Run sulmona_pfc-11 carried
       the slices but stopped at global route. The top with the slice is being
       built as run sulmona_pfc-12.
   * - R6
     - Allocation follows cell parity, so a traffic pattern can put every
       link access on one 256x32 macro at a full access per cycle.
     - medium
     - Two free lists by parity. Allocation first alternated between them,
       and now keeps the free cells of both parities level (C16).
     - Testbench run ``scheduler`` with that pattern at line rate, and the
       link manager model.
     - closed: the ``parity`` run passes on the balanced allocation
       (checks-03, and bench-03 with the slice), and the link manager model of
       the paired free lists and the balanced allocation passes every check at
       823,517 states (commit ``7acebab``).
   * - R7
     - In ``shift`` the control flops are clocked through the ICG's test
       enable, which OpenSTA does not propagate, so they are left unclocked.
     - medium
     - The ``shift`` constraints put a combinational generated clock on the
       gate's output.
     - Early sign-off in ``shift`` (no unclocked register), full sign-off
       hold in ``shift``.
     - open: no register is left unclocked in ``shift``, since sign-off's
       constrained check (``check_setup`` in every mode) passes on both levels
       in runs pfc_port-22 and sulmona_pfc-10. Hold in ``shift`` is not met.
       The flat check reads -463.3 ps at SS on the bridge's ``req_wdata`` to
       ``bus_wdata`` paths (checks-06), which sign-off does not list, and the
       difference has not been traced.
   * - R8
     - With macros left out of the utilization, the core is too small for the
       three bands between and around the macro tiers.
     - high
     - Utilization counts macros. The partition is about 210 by 231 um.
     - CI floorplan check, placement congestion map.
     - placed partition 222 x 255 um at 53.9% (pfc_port-12); floorplan check passes
   * - R9
     - Bank channels 6.5 um wide give 314 tracks for about 520 nets.
     - high
     - Channels of about 15 um, now 18 um with the south tier on the
       core's edge.
     - Partition global route with no overflow.
     - closed: the partition's global route has had no overflow since run
       pfc_port-16, where the south pins routed clean (C10), and has none in
       pfc_port-23.
   * - R10
     - The farthest register ends about 14 ps past the 595 ps insertion cap
       on the wider die.
     - medium
     - Branch points at 440, 220 and 110 um, partition root in the middle
       band, LVT or SLVT clock buffers on wide wires.
     - Insertion and skew script at SS on the extracted layout.
     - superseded by C6
   * - R11
     - Hold repair on about 2,300 macro inputs at five buffers each costs
       about 11,000 cells.
     - medium
     - The macro clock pins hang on a branch about 60 ps ahead of the
       registers.
     - Hold at FF on every macro pin after the tree, buffer count recorded.
     - superseded by C7
   * - R12
     - The core clock's skew of 200.6 ps on the extracted levels of runs
       pfc_port-22 and sulmona_pfc-10 is the sum of terms that no check
       showed apart: the spread of the trunk at the partitions' pins, the
       spread inside one partition, and where the top's own registers sit
       against the partitions'. Against 100 ps, no single fix could be
       judged.
     - medium
     - The clock check prints each term with the totals.
     - ``make check-clock``, on the layouts of checks-06: trunk spread
       86.6 ps, partition spread 114.0 ps, top registers from 70.0 ps
       after the partitions' earliest to 3.9 ps before their latest.
     - check changed and run on the checks-06 layouts; the terms add up
       to the skew
   * - R13
     - The slice moves the point at which the partition sees a beat taken.
       With two one-beat frames in the slice and ``fab_tx_ready`` low for
       30 cycles, ``OCCUPANCY`` reads two cells lower than under the rule
       that a cell counts until its last beat is taken on ``fab_tx_``, and
       a cell can be admitted that this rule drops.
     - medium
     - A cell leaves when its last beat enters the block's fabric output
       stage, and its frame counts in ``TX_FRAMES`` then. The interface
       states this rule and that the stage holds at most two beats per
       port, and the reference model releases cells at the stage.
     - Testbench case ``fabric_stall_occupancy``: ``fab_tx_ready`` low for at
       least 50 cycles with the slice full, ``OCCUPANCY`` and ``TX_FRAMES``
       read against the model. The model's self-tests.
     - closed: the model's self-tests pass, and its output stage matches
       the slice's RTL cycle by cycle on random traffic. The bench case
       passes on the slice (commit ``f053ae1``) and fails on the RTL
       before it (``OCCUPANCY`` 2 where 0 is expected, ``TX_FRAMES`` 0
       where 2); ``stalls`` fails on copies of the slice that lose,
       duplicate or swap a beat
   * - R14
     - The plan counted 7 core edges, 8 with a late synchronizer, from
       ``rst_n`` to the partition's units, but the partition copies its
       boundary reset once more per unit group. ``mac_rx_ready`` and
       ``pause_req_valid`` fall on edge 8, or 9 when late, so with ``rst_n``
       low for the specified 8 cycles and a late synchronizer they fall
       after ``rst_n`` has risen.
     - medium
     - The minimum core reset is 9 cycles. The interface gives the edge on
       which each output falls: ``fab_tx_valid`` 6, ``mac_rx_ready`` and
       ``pause_req_valid`` 8, each one edge later when the synchronizer is
       late.
     - Testbench run ``resets`` at 9 cycles, released on each phase, and
       the four-state check at 9 cycles.
     - closed: an RTL simulation reads edges 6 and 8, and 7 and 9 with the
       synchronizer held back an edge; the four-state check passes at 9
       cycles; ``resets`` checks edges 6 and 8 at 9 cycles and fails when
       either edge is moved by one. The bench cannot make a synchronizer
       resolve late, so the 7 and 9 edges rest on that one simulation
   * - R15
     - The project's own clock, flat timing, correlation and margin checks
       fail on the routed levels, but their misses stood only in the
       README, so ``signoff/pending`` did not show every open item.
     - low
     - Each miss of an own check stands in ``signoff/pending`` with its
       figure and run, under a key without a colon.
     - ``signoff/pending`` rows check-clock, check-flat,
       check-correlation and check-margin, from run checks-06.
     - closed (commit ``f30a2ab``); the rows are rewritten with each
       checks run
   * - C1
     - A frame dropped part way is returned as one chain to one free list,
       so a cell of the other parity is addressed at the wrong row and a cell
       is handed out twice.
     - high
     - A walker returns each dropped cell to the list of its own parity,
       and the cells count as occupied until they are back.
     - Link manager model, testbench runs ``admission`` and ``scheduler``
       (drops part way, then traffic on both parities).
     - passes: ``parity`` run; link manager model passes and fails with the walker broken
   * - C2
     - Both resets together stop the control clock, so the control domain's
       synchronous reset never acts and a pending BVALID survives.
     - high
     - The control domain's reset is held for four core cycles after the
       divider restarts, so it sees two ``ctrl_clk`` edges.
     - Testbench run ``resets``: both resets during a write with BVALID
       high.
     - fixed: the AXI outputs and ``irq`` are masked during the hold; ``resets`` run and four-state check pass
   * - C3
     - A lossless priority whose threshold is below its hysteresis can never
       satisfy the XON condition, or wraps and sends XON at once.
     - medium
     - The XON test is ``shared_used + HYSTERESIS < threshold`` with no
       subtraction, and a priority at or below its guaranteed minimum is
       always in XON.
     - Testbench run ``admission`` with the case's register values.
     - passes: ``admission`` run
   * - C4
     - After a core reset alone the credit counts either overrun the fabric
       (reset to the limit) or hang (reset to zero with nothing to return).
     - medium
     - Counts are 0 and returns are ignored after a core reset until
       software loads each count.
     - Testbench run ``resets``.
     - passes: ``resets`` run
   * - C5
     - Two priorities stalled on credits hold every even cell, so the third
       runs on odd cells alone and one link macro takes a full access a
       cycle or more.
     - high
     - Released cells go straight to the free-cell cache, and the free lists
       in memory are touched only when the cache runs over or low.
     - Testbench run ``scheduler`` with that pattern at line rate.
     - passes: ``scheduler`` run
   * - C6
     - On the wider die the trunk to partition 0 is 820 um, and the farthest
       partition registers (north-band corners) are 248 um from the root in
       the middle band. At the plan's own rates that is about 606 ps,
       over the 595 ps cap.
     - high
     - Branch at the partition's clock pin so the north band has its own
       subtree and the middle band is fed over the north tier, and shorten
       the trunk's levels.
     - Insertion and skew script at SS on the extracted layout.
     - open: the flat clock check reads core_clk's registers at up to 953.1 ps
       on the extracted levels of checks-06 (pfc_port-22 with sulmona_pfc-10),
       with 200.6 ps of skew, of which 86.6 ps lies between the partitions and
       114.0 ps inside one (R12). The north band's tree hangs on the clock
       pin's net since commit ``a0db629``, and the trunk has six stages since
       commit ``ff57fac``. The partition of run pfc_port-23 gives a register
       mean of 260.9 ps at slow in its views (375.2 ps in pfc_port-22), and
       the tree stage of run sulmona_pfc-11 puts the partitions' clock pins at
       293.4 to 315.9 ps. The extracted top has not been measured since
       checks-06.
   * - C7
     - The SRAM clock branch is mostly wire and the register tree mostly
       cells, so a lead set at SS shrinks at FF, where the macros' 50 ps
       hold is checked.
     - high
     - Specify the lead at FF (at least 40 ps) and build it from cells. Keep
       any hold buffers at the write and address fan-out roots.
     - Hold at FF after the tree, buffer count recorded.
     - open: at the tree stage of run pfc_port-23 the macros lead the
       registers by -17.9 to 56.7 ps at FF, with 550 hold buffers (43.8 to
       118.4 ps and 956 in pfc_port-22). The SLVT tree brought the registers
       earlier, and the SRAM branch, built to lead the slower tree, now trails
       them on banks 2 and 3 of the south tier. Hold into those macros is left
       to the repairs.
   * - C8
     - Port 0's farthest fabric bit runs 772 um in the strip against the
       800 um that its budget allows, so the repeater margin falls to 3.6%.
     - medium
     - Re-derive the fabric budget on the new die, or narrow the
       partition's ``fab_tx_`` pin span.
     - Top timing after routing, flat timing.
     - superseded by C22, which measures the same beats on the extracted top.
       The budget is re-derived for the fabric slice (R5), which gives the run
       a whole cycle.
   * - C9
     - The north band holds the register map (about 2,230 um2) with the
       egress register and boundary registers, about 64% of its area before
       the tree and repair, while the middle band is near 28%.
     - medium
     - Move the configuration flops that feed ``admission`` and
       ``pause_gen`` into the middle band.
     - Placement density map and global route.
     - closed: the configuration flops were not moved, since holding them by
       their fan-out made the route worse on the first floorplan
       (pfc_port-09). Without the move the partition's global route has had no
       overflow since run pfc_port-16, and has none in pfc_port-23. No density
       map of the north band has been made.
   * - C10
     - 138 pause pins over about 42 um of macro leave the router no vertical
       capacity above them, and their wires jog at the south edge.
     - medium
     - Pins shared by macro width, about 2 to the um, clear of the straps'
       GCells. Placing the boundary flops in bit order under their pins is
       the next step.
     - Partition global route.
     - fixed: 397 overflows to 80 (pfc_port-14, pfc_port-15), then to zero
       with a twelve-row routing margin under the south tier, where the
       wires turn (pfc_port-16)
   * - C11
     - The 60 ps SRAM lead and 40 ps of register skew already use the
       100 ps skew limit if the macro clock pins count in it.
     - low
     - State that the skew limit is measured at registers, with the macro
       branch held to its own lead window.
     - Insertion and skew script.
     - open: the clock check measures skew at registers only and holds the
       SRAM clock pins to the insertion limit alone (commit ``8970662``), and
       run checks-06 lists the macros apart from the 200.6 ps register skew.
       The plan does not yet state this rule or the macro branch's lead
       window.
   * - C12
     - The partition's clock tree was built and hold repaired on the
       double-spacing clock estimate, and the global-route stage takes those
       rules off. A net that crosses a macro tier is routed round the M4
       blockage at up to twice its estimated length: one net feeding ten
       north-band leaf buffers came to 369 um and delayed them by 295 ps.
     - high
     - Estimate the tree at normal spacing on M5 and give every clock net
       over 120 um repeaters once the tree is complete.
     - Hold and setup at global route.
     - closed: with the tree estimated at normal spacing and the clock's
       crossing of the north tier in a bank channel (C15), the global route of
       run pfc_port-23 reads -6.2 ps of hold at fast and -49.7 ps of setup at
       slow before any repair, against -266 ps of hold in pfc_port-16. What is
       left belongs to the repair on the routed database (C23).
   * - C13
     - Synthesis merges equal registers: the eight stage-2 reset registers of
       the top and its own copy became one register driving every
       partition's reset pin across the die (-346 ps at global route in
       sulmona_pfc-05). The partition's four reset copies are merged the same
       way.
     - medium
     - Keep the top's copies (``keep``) and hold each above its partition's
       reset pin during placement. The partition's copies stay merged and are
       buffered by repair.
     - Top timing at global route.
     - closed: the register-to-pin path went with commit ``b8f0aed``, and
       stage 1 reaches the east end's stage 2 through the reset relays of
       commit ``36e97a9`` (C14). Neither path is among the setup misses of
       sign-off run sulmona_pfc-10.
   * - C14
     - Register paths that cross the top's strip in one cycle (the register
       pipe's fan-out to the partitions' copies, the reset's stage 1 to
       stage 2, the end partitions' fabric beats to their pins) miss by up
       to 292 ps at the extracted top, and the repair after global route made
       them worse on stale routes.
     - high
     - Put these nets on M6 and M7 with repeaters placed along them, or add
       a register stage in the pipe where the latency budget allows.
     - Top timing at the extracted layout.
     - open: the register bus and the reset cross the strip through relays a
       quarter of the strip apart, and the AXI outputs come straight from
       flops (commit ``36e97a9``). The partitions' register copies and the
       reset are no longer among the setup misses of sign-off run
       sulmona_pfc-10, but its worst setup path at SS (-92 ps of 91 misses)
       runs from the register pipe (``top_req_addr[1]``) into the credit
       table's read enable. The fabric beats are taken over by C22.
   * - C15
     - The partition's register tree is built by the tree builder over the
       whole core, so some of its levels stand in the north band and feed
       leaves in the middle band across the north tier. On the routed
       partition the tree came out up to 200 ps from its estimate, and the
       boundary groups spread from 197 ps early to 112 ps late against the
       58.8 ps port-skew limit.
     - high
     - Build one tree per band, each from its own root fed from the middle
       band's root, so that no tree level crosses a tier, and balance the
       boundary groups after routing in both directions.
     - Port skew at the extracted partition (sign-off clocks).
     - open: port skew 75 ps at SS with 2 of 780 port registers over the limit
       (two read pointers of the dequeue unit, sign-off run pfc_port-22). One
       tree per band and tier and the channel crossing are in place since run
       pfc_port-20. After routing only the ECO balances the groups, and only
       early ones, and it has not yet written a database (ECO of pfc_port-22).
       Port skew has not been measured since pfc_port-22.

   * - C16
     - After the buffer has turned over, back-to-back one-beat frames take a
       cell every cycle, and the free-cell caches refill more slowly, so a
       cell is refused with about 480 cells free and the frame is dropped.
     - high
     - Let allocation keep up with one cell a cycle, and add a bench test of
       one-beat frames after turnover.
     - Bench test of back-to-back one-beat frames after turnover
       (admission run, phase 3), which fails on the earlier RTL.
     - fixed: free lists hold cells in pairs, so a pop refills two cells,
       and allocation keeps both parities' free cells level. A cell can
       still be refused in the cycle in which the last free cell comes
       back, one cycle before it reaches allocation.
   * - C17
     - With the AXI outputs straight from control flops, the four-state
       check of the netlist finds s_axi_*ready, s_axi_bvalid, s_axi_rvalid
       and irq unknown for 4 cycles after the first reset: the divider's
       toggle flop has no reset, so the control flops see no known edge
       during that reset.
     - high
     - Give the divider a defined state under reset: while both resets are
       asserted its enable is held high, so the control clock runs at the
       core rate and the control flops take their reset from the first
       edge.
     - Four-state check of the RTL and of the netlist (run checks-02).
     - fixed: the four-state checks of the RTL and of both levels'
       netlists pass (commit ``0eb6bd7``, run checks-03)
   * - C18
     - At the top's global route the router takes the trunk's wide-wire
       rule off a net that crosses a congested GCell (GRT-0273, seven times
       in run sulmona_pfc-07). The west half of the trunk from the centre
       buffer then has 272 ps of wire delay and an 818 ps slew at its
       branch buffer, against 50 ps on the east half, so the fabric beats
       of the western ports launch 200 ps late (-318 ps) and the credit
       inputs miss hold by up to 256 ps.
     - high
     - Keep the trunk's rule through global route: route the strip with
       fewer congested GCells, or give the trunk nets their route before
       the signal nets.
     - Global route of the top with the trunk's rule kept, and the flat
       clock check on the extracted top.
     - fixed in the flow (commit ``29c598b``): the trunk ran up to three
       wide nets side by side along one GCell row over a pair of M6 straps.
       Each level now drives along its own row clear of the straps, runs
       are cut to 120 um by repeaters, and the rule is double width and
       spacing. The global route of run sulmona_pfc-09 kept the rule on
       every trunk net. Its sign-off run then found the double width
       against M6.W.3 at the trunk's vertical jogs (an even multiple of
       the minimum width), and the extracted insertion is over its limit
       (C21), so the item stays open.
   * - C19
     - The partition's VSS drop is 1.77% against its 0.8% share (run
       pfc_port-18). The worst points lie on the row just above the north
       tier's macros (y 238.14 um), the VSS edge of that row. This points
       at the macro grid's halo of 0.54 um cutting the rail off the straps,
       so that its current runs along M1 to the nearest via; the grid's
       vias there have not been inspected yet. VDD, on the row's far edge,
       dropped 0.61%. In run pfc_port-20 VSS passes and VDD drops 1.94% at
       a clock repeater on the row just below the same tier (y 153.63 um),
       the VDD edge of that row, so both tier edges are suspect.
     - medium
     - Keep the rails at the tier edges on the grid (a smaller vertical halo
       in the macro grid) or leave the edge row empty.
     - IR drop in the partition's sign-off run.
     - fixed in the flow (commit ``2c6da23``): the macro grid's halo is
       0.3 um above and below the macros, and the rail at y 153.63 um now
       has its vias (22 via shapes between x 104 and 137 um, read from the
       power-grid database of run pfc_port-21). closed: the sign-off run of
       pfc_port-21 reads VDD 0.38% and VSS 0.42% against 0.8%.
   * - C20
     - On the routed partition of run pfc_port-20 the SRAM clock branch
       arrives late instead of early: the branch buffer at the mouth of a
       channel drives a macro's clock pin inside the channel through 61 fF
       and 210 ps of wire (475 ps slew at the pin), so the macro is clocked
       about 230 ps after the registers. The write data then misses the
       macros' 50 ps hold, and every read path loses the same 230 ps.
     - high
     - Drive each macro's clock pin from a buffer beside the pin, on the
       channel's own tracks, and measure the branch on the routed layout.
     - SRAM clock lead on the extracted partition, at SS and FF.
     - closed: a buffer beside each group of clock pins, fed from the
       channel's mouth, on the clock crossing's channel net (commit
       ``2c6da23``). On the extracted levels of checks-06 every macro clock
       pin of ``u_port0`` and ``u_port7`` is ahead of the earliest register at
       SS (``u_port0``: macros 703.6 to 832.2 ps, registers from 839.1 ps),
       and the seven hold misses at FF in sign-off of pfc_port-22 are all scan
       paths. The lead at FF has not been read on an extraction. The faster
       tree of pfc_port-23 shortens the lead again (C7).
   * - C21
     - On the extracted top of run sulmona_pfc-09 the trunk reaches the
       partitions' clock pins at about 440 ps at slow against 347 ps at the
       tree stage's estimate, and the core clock's registers sit at 739 ps
       (mean) against 595 ps. Each of the trunk's nine stages from the
       root to a leaf costs about 55 ps extracted (a BUFx16f repeater with
       117 um of double-width M6), so the repeaters that keep the wide
       rule through global route (C18) cost more than the wire they cut.
     - high
     - Fewer and stronger trunk stages on wider or thicker wires, with the
       rule kept through global route, and the top's balance taken from the
       extraction rather than the placement estimate.
     - Flat clock check on the extracted top.
     - open: with a triple-width rule and runs cut at 240 um, six stages from
       the root (commit ``ff57fac``), the extracted trunk of run
       sulmona_pfc-10 reaches ``u_port7/clk`` at 429 ps at SS (about 460 ps in
       sulmona_pfc-09), and its top registers came out at 843 ps mean. With
       SLVT trunk cells held against the later repairs (commit ``8b34d1d``),
       the tree stage of run sulmona_pfc-11 puts the partitions' clock pins at
       293.4 to 315.9 ps (329.1 to 400.6 ps in sulmona_pfc-10) and pads the
       top registers to 670.9 ps. That run stopped at global route, and the
       extracted trunk has not been measured since sulmona_pfc-10. In run
       sulmona_pfc-13 (on pfc_port-24's views) the tree stage put the pins
       at 292.9 to 315.4 ps and the registers at 551.4 ps mean; extracted,
       the top's registers read 667.8 ps mean at slow, and the pause-ready
       inputs, budgeted from that mean, miss by up to 38.3 ps against the
       partitions' clock pins at 369.1 ps with their registers 255.8 ps
       behind them (the flat clock check was not run on it). In run sulmona_pfc-14 (the slow-corner ECO on
       that database) probes found that the partition's own pause-ready
       path misses its budget by 50.2 ps on pfc_port-24's extraction (the
       port's 19 fF of wire to its first buffer, a placement BUFx5 with 38
       loads), so most of the top's miss comes through the view's 336.8 ps
       of setup; that the ten trunk nets extract with 1.56 times the
       estimate's wire capacitance (the estimate takes every clock net at
       M7's double-spacing figure, 0.097 fF/um), about 30 ps a trunk stage,
       against 1.05 times on the leaf nets; and that with 5% early and late
       derates the pause-ready check sets the late arrival of a top
       register at about 670 ps against the early arrival of the partition's
       pin, a pessimism of about 50 ps that the partition's own check sees
       only on its 280 ps internal tree.
   * - C22
     - The fabric outputs of the outermost partitions miss setup by up to
       251 ps on the extracted top (``u_port0`` to ``fab_tx_data[24]``),
       against 10 ps at global route. Each beat crosses from the partition's
       pin to its north-edge port through five buffers, four of them
       driving 19 to 56 fF, 685 ps in all, so the extraction reads these
       long nets far slower than the router's estimate.
     - high
     - Bring the fabric ports nearer their partitions' pins or pipeline the
       beats at the top, and measure the estimate against the extraction on
       these nets.
     - Correlation table of the top; setup of the fabric outputs at
       sign-off.
     - closed: with the fabric slice (commit ``f053ae1``) the fabric
       outputs are no longer among the setup misses of the top's sign-off
       (run sulmona_pfc-12, worst setup -16.0 ps on a pause ready input)
       or of the flat check (run checks-07)
   * - C23
     - With the resistance-aware global route, the repair that follows it
       can stop the stage: in run pfc_port-22, repair_design buffered a net
       and the router's incremental 3D maze route of that net failed with
       GRT-0183 (heap underflow). The partition's global-route stage then
       makes no repair at all, so the placement stage's weak buffers on
       long nets reach the extraction unresized: the worst paths of
       pfc_port-22 (-121 ps) run through BUFx2 cells that drive 33 to 41 fF
       of wire.
     - high
     - Repair on the extraction instead (the ECO stage on the routed
       database), or repair before a final resistance-aware route; keep the
       top's repairs under a guard that ends them on this error.
     - Setup and slew at sign-off of the partition after the ECO.
     - open: the ECO on the routed database of pfc_port-22 repaired against
       the extraction from -121.1 to -59.4 ps, estimated with the new nets
       then lacking parasitics (``EST-0027``, fixed in commit ``894565a``).
       Its full re-route was stopped at 2,833 markers after 70 minutes. The
       full detailed route of run pfc_port-23 fell along the same curve
       (25,611 markers after its first iteration, 8,827 after its third) and
       finished in 3,442 s on 10 threads, so the ECO's re-route is as long as
       a full route rather than one that does not converge. Without the ECO,
       pfc_port-23 reads -169.5 ps at slow on its extraction, through
       unresized placement buffers. The top's repairs run under a guard
       (commit ``533a50e``). In run pfc_port-24 the ECO legalizes with every untouched cell
       locked and routes only the changed nets again. Its repair ran
       through on the extraction (-167.4 to -48.8 ps, 158 hold buffers,
       235 slew repairs) after two tool stops were gone round (EST-0104,
       GRT-0703), but its detailed route rose to 2.48 million violations
       in its first pass and was stopped: the ECO's own extraction had
       dropped the router's patches (run record pfc_port-24). In run
       pfc_port-25 the ECO reads an extraction made in a session of its
       own, its route resumes in a fresh session after a pin without
       access point and its incremental global route allows congestion;
       the route converged to 2 markers, but the repair's new write-data
       nets were routed among fixed wires with long detours (560 um of wire
       on a net 10 um across) and the extraction read -2,540 ps, so the
       result is not used. The routed database of pfc_port-24 itself has
       214 nets with more than twice their half perimeter plus 20 um of
       wire, mostly read-data nets from the macros' pin edges, and on the
       worst setup path a placement BUFx2 drives 254 um of wire on a net
       140 um across. The repair belongs before the detailed route, with an
       estimate that sees those detours. In run pfc_port-26 the repair runs after the global
       route in a stage of its own (``9_repair``), from the route's estimate
       written to SPEF and read in a session without routes, since in the
       route's own session it stopped on GRT-0183 or, with the router not
       called, took changed nets from stale routes. It split 42 nets and
       sized 23 drivers that the routed wire took over the slew limit,
       which ``repair_design`` does not see (it judges each net on its own
       Steiner estimate; run sulmona_pfc-14), and the read-data path met at
       the second route's estimate (+3.4 ps); the route still reads 205 slew
       pins, led by write-data nets that the router detours round the row of
       channel mouths (76.5 fF of wire on a net 102 um across). In run pfc_port-27 a second full route after the
       repair moved nets that it had not touched (a read-data net up a bank
       channel from 23 to 52 fF) and read -60.9 ps against the repair's
       -16.8 ps, so the stage now routes only the changed nets again. Its
       slew repairs (144 repeaters and split buffers on long nets up the
       channels) then stalled the detailed route at the channel mouths
       (1,346 markers after 12 passes), so the stage repairs setup and hold
       only and the slew repair is left to the ECO on the extraction. The
       design reached detailed routing at -17.8 ps with hold met, and the
       extraction read -118.8 ps (-167.4 ps in pfc_port-24), led by a
       placement repeater whose routed net beside the channel mouths carries
       63.8 fF; the difference between the global route and the extraction
       is still about 100 ps.
   * - C24
     - The partition's region feeds took 17 delay stages in run
       pfc_port-22 (nine on the north band's feed, five on the north
       tier's, three on the middle band's), so every region was padded,
       and the register insertion at the tree stage's estimate rose from
       317 ps to 410 ps and its spread from 57 ps to 104 ps. The balancing
       loop adds a stage to each region more than 10 ps ahead of the
       latest group of registers, and it padded all three regions in its
       last three rounds, so the latest group was none of them.
     - high
     - Trace which group the loop took as the latest (its groups are by
       location, its roots by tree), and balance the roots against the
       latest root only.
     - Register insertion and spread at the tree stage; flat clock check
       on the extracted levels.
     - fixed in the flow (commit ``2581433``). A delay stage adds about
       25 ps, more than twice the loop's 10 ps tolerance, so each round
       left a different region the latest and the others were padded to
       it. Each early region now gets its stages at once, counted from its
       first stage's delay. At the tree stage of run pfc_port-23, with
       SLVT clock cells as well, the feeds take 5 stages, the registers'
       insertion is 281.7 ps (mean) with 49.9 ps of spread, and the
       boundary groups need 15 delay stages instead of 85.
   * - C25
     - The top's final report, which loads both corners in one session,
       reads -260 ps of setup at SS on ``scan_in[32]`` into the control
       domain's first scan flop (``u_reg_bridge/req_wdata[28]``, SI pin),
       after the fast-corner hold stage strung 44 hold buffers on that
       path (run sulmona_pfc-10). Sign-off, one corner at a time, does not
       list the path among its setup misses (worst -92 ps elsewhere), so
       the flow's own figures for paths into the gated control clock are
       not to be trusted while both corners share a session, and the
       44-buffer fix spends area on a path that the flow cannot judge.
     - medium
     - Write the flow's final figures one corner a session, as sign-off
       does, and compare the control clock's insertion at each corner
       there before changing its branch.
     - Setup at SS and hold at FF of the scan inputs at the top's sign-off.
     - open: the flow's final figures are written one corner a session since
       commit ``8f182fc``, and on the partition they read as before. The
       top's final figures of runs sulmona_pfc-12 and -13 are written that
       way. In sulmona_pfc-13 the control domain's worst path from
       ``scan_in[32]`` (to ``u_reg_bridge/req_wdata[23]``) meets by
       158.7 ps at slow, against the -260 ps that the two-corner session of
       sulmona_pfc-10 read. The scan inputs' slack at the top's sign-off has not
       been read out.
   * - C26
     - Frames of 1 to 48 bytes back to back with ``fab_tx_ready`` high. The
       egress register started a 42-byte frame with its first word buffered,
       the second word waited on ``rel_block`` and then lost its bank to a
       write, and ``fab_tx_valid`` fell for a cycle after beat 2.
     - high
     - A frame starts on ``fab_tx_`` only once all its beats, or six beats
       of a longer frame, have been read. A frame of one word is written to
       word 1 of its cell when the read wants word 0's bank, so a read loses
       at most one cycle to writes.
     - Testbench run ``gapless`` (in the twelfth run) and the monitor's gap
       check in every run; ``make check-gapless-skew`` for the case below.
     - open: ``gapless`` fails before the change and passes after it (run
       bench-05), and frames of up to six beats cannot stop part way. A
       longer frame still stops when its next cell's link word waits behind
       the link memory's writes, with the free cells skewed to one parity
       and frames of at most 16 bytes back to back: ``check-gapless-skew``
       fails with a gap after beat 30 of an 8,320-byte frame. Bounding that
       wait needs either a rule on which short frames the receive side may
       refuse or a fetch of each frame's whole cell chain before it starts.
   * - C27
     - A 9,216-byte frame refused at its 72nd cell and three short frames
       each cut after one cell kept the drop walker's job queue full, and
       allocation was withheld for the whole port. Six good one-cell frames
       were dropped for lack of a free cell with about 75 cells in use, and
       ``INT_STATUS`` bit 9 was set.
     - high
     - Dropped frames wait for the walker in a chain kept in the link words
       of their last cells, so a drop takes no queue space and allocation is
       withheld only when no cell of the buffer is free.
     - Testbench run ``free_cells``, with drops by admission on four ports
       and by framing errors on the other four.
     - passes: fails before the change and passes after it (run bench-05).
       The Murphi model of the link manager checks the chain cycle by cycle
       (``make model``, no error in 1,251,705 states): every dropped cell
       returns once, in drop order, and allocation is never withheld more
       than two cycles while a cell is free.
   * - C28
     - A lossless priority returned to XON by hysteresis with 63 of its 84
       headroom cells still counted, and the largest frame that the MAC then
       sent found 21 headroom cells at the next XOFF and was dropped.
     - high
     - XON through the hysteresis rule only while the priority holds no
       headroom cell. Releases take headroom cells first, so every XOFF finds
       all of ``HEADROOM`` free. The interface, the plan and the reference
       model state the rule.
     - Testbench run ``headroom`` on all eight ports; the reference model's
       test of the rule.
     - passes: fails before the change and passes after it (run bench-05).
       Setting ``LOSSLESS`` again while the priority still holds headroom
       cells leaves its next XOFF only the rest of ``HEADROOM``, as the
       interface says.
   * - C29
     - ``CREDIT`` written with 39 while a grant held all 300 credits of the
       priority: all 120 frames left, and the count read 219 from the grant's
       refund.
     - high
     - A write travels the grant path as a grant of zero bytes and revokes
       the priority's grants in the partition. The partition answers with
       the written value less the cells of frames already started, and the
       frames started beyond it wait in the egress register until later
       grants pay for them.
     - Testbench run ``credit_write`` with written values of 39, 4 and 40.
     - passes: fails before the change and passes after it (run bench-05).
       The port's other priorities wait behind a held frame, only after a
       write below what the port had started.
   * - C30
     - Powered up with the divider's enable and the ``ctrl_phase`` register
       apart, each reset alone kept them apart, and ``ctrl_phase`` marked the
       core edges between the control edges.
     - high
     - The phase register loads the enable's next value, so the two agree
       from the first core edge after any start state.
     - Testbench run ``ctrl_phase`` from random register values, and the
       monitor's check in every run that the AXI outputs change only after
       a marked edge.
     - passes: fails before the change and passes after it (run bench-05).
