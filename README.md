# Sulmona-PFC

Sulmona-PFC is the lossless receive buffer and priority flow control
generator of an eight-port 100GbE group, on ASAP7 at 850 MHz. Each port has a
partition (`pfc_port`) that packs received frames into 128-byte cells, keeps
them in 64 KB of SRAM in per-priority lists, admits or drops each cell by
per-priority thresholds, and asks the transmit MAC for IEEE 802.1Qbb pause
frames. The top (`sulmona_pfc`) holds the AXI4-Lite register slave, the
deficit round-robin schedulers and fabric credits, the pause-quanta timebase
and the interrupt roll-up. Both levels are built at full size: eight
partitions with 18 SRAMs each, 144 SRAMs in all.

![Top level routed in detail (run sulmona_pfc-06, with the partition of run pfc_port-17 merged in): eight partitions in a row, the strip along the north edge; routing metals only](runs/sulmona_pfc_routed.png)

![Partition routed in detail (run pfc_port-17): SRAM tiers north and south, the middle band between them; routing metals only](runs/pfc_port_routed.png)

**The design is not signed off.** Both levels are routed in detail: the
top with no router or antenna violations (run `sulmona_pfc-06`), the
partition with four pin-access misses at macro pins (run `pfc_port-17`).
Timing at the extracted layouts misses by up to 470 ps (partition) and
292 ps (top), and no post-route repair has run yet. The full sign-off runs
of the partition ended SIGNOFF FAIL (`runs/pfc_port-17-signoff.rst`): DRC,
placement, grid and constraints pass, and every miss is listed in
`signoff/pending`. The top's run (`runs/sulmona_pfc-06-signoff.rst`)
ends SIGNOFF FAIL but passes bench, coverage, mutants, DRC (on the 1,241
of 6,204 windows the command drew), LVS, routing, placement and grid. A name clash between clock
buffers and their nets in both final netlists stops every netlist check and
the scan flush; it is fixed in the tree scripts but neither level is rebuilt
with the fix. The
figures below come from the commits and runs they name.

## Targets and measured results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Receive rate, slowest port | at least 108.7 Gb/s | 108.84 Gb/s | bench run `workload`, commit `609742b` |
| Transmit rate, slowest port | at least 108.7 Gb/s | 108.83 Gb/s | bench run `workload`, commit `609742b` |
| Pause request latency | at most 6 cycles | 6 cycles | bench run `pause`, commit `609742b` |
| Setup at 850 MHz, SS, 5% OCV, 35 ps | no negative slack | flow's extracted figures: partition -470.0 ps, top -291.9 ps | runs `pfc_port-17`, `sulmona_pfc-06` |
| Hold at SS and FF | no negative slack | flow's extracted figures at FF: partition -211.7 ps, top -214.7 ps (sessions with both corners loaded) | runs `pfc_port-17`, `sulmona_pfc-06` |
| Insertion delay | 595 ps core, 714 ps control | estimates at placement: top core_clk 611 ps mean (partition tree 283 ps mean in its views); partition tree 316 ps mean at normal-spacing estimate | runs `sulmona_pfc-06`, `pfc_port-17` |
| Skew per domain | at most 100 ps | estimate: partition register spread 127 ps, top core_clk 83 ps | runs `pfc_port-17`, `sulmona_pfc-06` |
| SLVT share | at most 35% of instances | partition 7.4% of cells (placed, run `pfc_port-12`), top 19.0% of instances | place report at `0750012`; top `make check-slvt` at `af3f189` |
| Partition starting utilization | 54% | 53.9% | floorplan check, commit `0750012` |
| Channels between partitions | at most 12 um | 10 um | top floorplan, commit `af3f189` |
| Static IR drop | 2.5% per rail (0.8% partition, 1.7% top) | not measured | |
| Scan | every chain shifts | 36 chains, all 62,281 flops | `make check-scan`, commit `af3f189` |
| Global route against OpenRCX | within 5% | not measured | |
| Stage margins hold after routing | every path | not measured | |
| Size | about 207,000 instances planned | about 554,000 placed instances | run `trial-01` |

The size is more than twice the first estimate. The plan gives the measured
counts and why the buffer depth stays at 512 cells.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan, integration notes and the design
  review table, with every review finding covered by a run.
- Murphi models of the pause request protocol and of the link manager
  (`make model`), and the Python reference model.
- RTL of every unit of both levels, and the self-checking testbench: all
  eleven runs pass, line and branch coverage is 100% on both levels with one
  listed exclusion (commit `fd48caf`), and the CI mutant run at commit `efdc565` caught 28 of 30
  and 18 of 20 control mutants, and the run at `635d0a4` 28 of 30 and 17 of
  20 (run `bench-01`). Two survivors look equivalent and three have no
  reliable test yet.
- Constraints of both levels in both modes. `signoff --early` passes on the
  partition's placed database.
- Synthesis and placement of both levels on the designed floorplan, with the
  four scan chains per partition and four in the top, and setup met at
  placement on both (runs `pfc_port-01`, `sulmona_pfc-04`).
- The project's own checks: four-state reset check, scan flush, SLVT share and
  utilization.

Open (each with its figure in `signoff/pending` and `runs/`):
- Partition: the twelve-row margin under the south tier took global route
  to zero overflow (run `pfc_port-16`); with the tree estimated as routed,
  hold at global route improved from -266 to -149 ps (design review C12).
  Detailed route leaves four pin-access misses at macro pins, and the
  extracted partition misses setup by 470 ps and hold by 212 ps, first from
  a resizer that judged rerouted nets without routes (run `pfc_port-17`).
  A post-route repair (ECO) stage is not written yet.
- Top timing: zero overflow and a clean detailed route (`sulmona_pfc-06`),
  but one-cycle wires across the strip miss by up to 292 ps at the extracted
  layout (design review C14), and core_clk insertion is about 611 ps against
  595 ps (C6).
- Clock trees: partition register spread 127 ps and about 2,400 hold
  buffers (the SRAM branch's lead shrinks at FF, C7).
- Sign-off of both levels: every miss of the first full runs is a row in
  `signoff/pending`. Flat timing ran and fails (setup -465 ps at SS, hold
  -209 ps at FF, run `checks-01`); the clock, correlation and margin checks
  and the top's scan flush wait for the rebuilt netlists.
- Scan enable has no buffer tree at either level (slew far over the limit).
- RTL freeze is not declared. The last RTL change keeps the top's stage-2
  reset registers apart (commit `b8f0aed`, design review C13).

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the model tests, `signoff run --only
lock,design,bench,mutants,coverage` on the top and `--only lock,design,bench` on the
partition, the partition flow through scan stitch, the top's synthesis on
partition views from the partition's RTL and pin plan,
`signoff run --early` on both levels and the floorplan check, and ends with a
line `N passed, N failed`.

A run of `.ci/run` from a fresh clone of commit `8970662` (later commits
change only documents and `signoff/pending`) passed 8 of 8 in about 56
minutes, over the 20-minute aim: the top's bench, mutants and coverage step
alone took 37 minutes. Mutants 28 of 30 and 17 of 20 control mutants,
coverage 100% of lines and branches.

Other targets:

| Target | What it builds |
|---|---|
| `make pfc_port-place` | partition from synthesis to detailed placement (`build/pfc_port/7_dpl.odb`) |
| `make sulmona_pfc-place` | top from synthesis to detailed placement |
| `make pfc_port-9_grt` | partition through clock tree and global route |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the project's own checks; outside CI |
| `make checks` | the project's own checks on the latest databases |
| `make check-timing` | flat timing, clock tree and flow-result checks on the routed levels |
| `make model` | both Murphi models (needs the `rumur` package), outside CI |

`build/` holds every result and can be a link to a cache folder.

## Tools

The project needs these installed tools and uses them where they lie:
`signoff` (the sign-off command: only its SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 platform of
OpenROAD-flow-scripts, Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and Rumur for the models.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `designs/` | design descriptions of both levels for sign-off |
| `constraints/` | SDC per level and mode |
| `flow/` | technology set-up script and the flow stages of both levels |
| `signoff/` | locked limits, sign-off configurations, open items |
| `doc/` | specification, plan, integration notes, design review |
| `models/`, `model/` | Murphi models and the Python reference model |
| `tests/` | the project's own checks and the CI script; `tests/cases/` holds their inputs |
| `runs/` | run table, run records and layout pictures |
