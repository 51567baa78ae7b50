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

![Partition routed in detail (run pfc_port-18): SRAM tiers north and south, the middle band between them; routing metals only](runs/pfc_port_routed.png)

**The design is not signed off.** The partition was rebuilt from placement
with a scan-enable tree, port buffers and clock nets named apart from their
drivers, and routed in detail with one router violation left (run
`pfc_port-18`). Its extracted timing misses setup by 298 ps and hold by
215 ps: the tree builder lets some tree levels cross the north SRAM tier
(design review C15), and the new post-route ECO stage repaired the timing
on its estimate but could not yet route its changes (`runs/pfc_port-18-scan-enable.rst`).
The top's RTL now relays the register bus and the reset along the strip
(C14), which met setup at the top's clock tree; that top run stopped after
global route, where the fabric beats and the top's tree miss
(`runs/sulmona_pfc-07-relays.rst`). The top's routed figures still come
from run `sulmona_pfc-06`. The partition's full sign-off run
(`runs/pfc_port-18-signoff.rst`) ends SIGNOFF FAIL: every netlist check
(gatesim, equivalence, RTL, structure, crossings, power, LVS, parasitics)
now runs and passes, as do DRC, mutants, coverage and the placement checks,
and slack, port skew, slew, one router miss and IR drop stay open. Every
miss of the last full sign-off runs is a row in `signoff/pending`. The figures below come from the commits and runs
they name.

## Targets and measured results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Receive rate, slowest port | at least 108.7 Gb/s | 108.84 Gb/s | bench run `workload`, commit `609742b` |
| Transmit rate, slowest port | at least 108.7 Gb/s | 108.83 Gb/s | bench run `workload`, commit `609742b` |
| Pause request latency | at most 6 cycles | 6 cycles | bench run `pause`, commit `609742b` |
| Setup at 850 MHz, SS, 5% OCV, 35 ps | no negative slack | flow's extracted figures: partition -297.9 ps, top -291.9 ps | runs `pfc_port-18`, `sulmona_pfc-06` |
| Hold at SS and FF | no negative slack | flow's extracted figures at FF: partition -215.3 ps, top -214.7 ps (sessions with both corners loaded) | runs `pfc_port-18`, `sulmona_pfc-06` |
| Insertion delay | 595 ps core, 714 ps control | estimates at placement: top core_clk 595 ps mean with the partition's clocked views; partition tree 313 ps mean | runs `sulmona_pfc-07`, `pfc_port-18` |
| Skew per domain | at most 100 ps | estimate: partition register spread 122 ps, top core_clk 53 ps | runs `pfc_port-18`, `sulmona_pfc-07` |
| SLVT share | at most 35% of instances | partition 7.4% of cells (placed, run `pfc_port-12`), top 19.0% of instances | place report at `0750012`; top `make check-slvt` at `af3f189` |
| Partition starting utilization | 54% | 53.9% | floorplan check, commit `0750012` |
| Channels between partitions | at most 12 um | 10 um | top floorplan, commit `af3f189` |
| Static IR drop | 2.5% per rail (0.8% partition, 1.7% top) | partition VDD 0.61%, VSS 1.77% | sign-off run `pfc_port-18` |
| Scan | every chain shifts | 36 chains, all 62,281 flops at placement; the partition's 4 chains on its final netlist | `make check-scan`, commit `af3f189`; `make check-scan-port`, run `pfc_port-18` |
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
- RTL of every unit of both levels (one known defect, listed below), and
  the self-checking testbench: all eleven runs pass, line and branch coverage is 100% on both levels with one
  listed exclusion (commit `fd48caf`), and the CI mutant run at commit `efdc565` caught 28 of 30
  and 18 of 20 control mutants, and the run at `635d0a4` 28 of 30 and 17 of
  20 (run `bench-01`). Two survivors look equivalent and three have no
  reliable test yet.
- Constraints of both levels in both modes. `signoff --early` passes on the
  partition's placed database.
- Synthesis and placement of both levels on the designed floorplan, with the
  four scan chains per partition and four in the top, and setup met at
  placement on both (runs `pfc_port-01`, `sulmona_pfc-04`).
- The project's own checks: four-state reset check of the RTL, scan flush,
  SLVT share and utilization.

Open (each with its figure in `signoff/pending` and `runs/`):
- Partition timing: setup -298 ps and hold -215 ps at the extraction
  (`pfc_port-18`). The tree builder puts some tree levels in the north band
  over leaves in the middle band, and the boundary groups come out from
  197 ps early to 112 ps late against the 58.8 ps port-skew limit (design
  review C15). Detailed route leaves one violation.
- Post-route ECO: the `10_eco` stage repairs setup and hold on the
  extraction and balances the early boundary groups, but its detailed route
  loaded every net's guides and was stopped at 1.6 million violations. It
  is built only on request until that is solved.
- Top: the relays met setup at the tree on placement parasitics
  (`sulmona_pfc-07`), but at global route the fabric beats of ports 0 and 7
  miss by 306 ps (the rest of C14) and hold misses inside the scheduler
  group; the run was stopped in hold repair. Core-clock insertion is about
  595 ps at placement, at the cap (C6). The top was built on views of the
  partition's clock-tree database, so sign-off's LEF comparison fails
  until it is built on the final views.
- A probe of the bench found that after the buffer has turned over,
  back-to-back one-beat frames (1 to 16 bytes) are refused for lack of a
  free cell while about 480 cells are free: the free-cell caches refill more
  slowly than one cell a cycle. No test in the bench covers this yet, and
  the RTL is not fixed.
- Mutants: the partition's bench catches 26 of 30 and 18 of 20 control
  mutants, and the top's 28 of 30 and 18 of 20 with 100% line and branch
  coverage on the new top RTL (CI run at `187b5ff`). The partition's six
  survivors are listed with the reason each has no test.
- Not run on the new databases: clock insertion and skew check, correlation
  and margin tables, flat timing and the top's scan flush (they need both
  levels routed). The partition's scan flush passes on its final netlist.
- The partition's IR drop on VSS is 1.77% against its 0.8% share, first
  measured in run `pfc_port-18`.
- The four-state check of the netlists fails since the AXI outputs come
  straight from control flops (commit `36e97a9`): six control outputs are
  unknown for 4 cycles after the first reset (run `checks-02`, design
  review C17). The scan flush passes on both levels' newest netlists.
- RTL freeze is not declared: the top RTL changed for C14 (commit
  `36e97a9`), and the one-beat refusal needs a partition RTL change.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the model tests, `signoff run --only
lock,design,bench,mutants,coverage` on the top and `--only lock,design,bench` on the
partition, the partition flow through legalization, the top's synthesis on
partition views from the partition's RTL and pin plan,
`signoff run --early` on both levels and the floorplan check (which reads
the partition through legalization), and ends with a
line `N passed, N failed`.

A run of `.ci/run` from a fresh clone of commit `187b5ff` (later commits
change the final stage's input, records and `signoff/pending`) passed 8 of 8
in about 51 minutes, over the 20-minute aim: the top's bench, mutants and
coverage step alone took 39 minutes.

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
