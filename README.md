# Sulmona-PFC

Sulmona-PFC is the lossless receive buffer and priority flow control
generator of an eight-port 100GbE group, on ASAP7 at 850 MHz. Each port has a
partition (`pfc_port`) that packs received frames into 128-byte cells, keeps
them in 64 KB of SRAM in per-priority lists, admits or drops each cell by
per-priority thresholds, and asks the transmit MAC for IEEE 802.1Qbb pause
frames. The top (`sulmona_pfc`) holds the AXI4-Lite register slave, the
deficit round-robin schedulers and fabric credits, the pause-quanta timebase
and the interrupt roll-up. Both levels are built at full size, with eight
partitions of 18 SRAMs each, 144 SRAMs in all.

![Top level routed in detail in run sulmona_pfc-10, with the partition of run pfc_port-22 merged in, showing the eight partitions in a row and the strip along the north edge in routing metals only](runs/sulmona_pfc_routed.png)

The routed partition of run `pfc_port-22`, with its SRAM tiers north and
south and the middle band between them, is shown in
[runs/pfc_port_routed.png](runs/pfc_port_routed.png).

## Targets and measured results

**The design is not signed off.** Neither level has given SIGNOFF PASS. The
partition's latest sign-off run (`pfc_port-22`) ended SIGNOFF OPEN, and the
top's (`sulmona_pfc-10`) ended SIGNOFF FAIL.

The routed figures come from runs `pfc_port-22` and `sulmona_pfc-10`, which
built the RTL frozen at commit `0eb6bd7` with the flow up to commit
`533a50e`, and from the project's own checks on those layouts (run
`checks-06`). The testbench figures come from run `checks-03` on the same
RTL. Each row names the run or commit that its figure comes from. Nothing
committed after `533a50e` is in these figures, and the changes since then
are listed as open below.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Receive rate, slowest port | at least 108.7 Gb/s | 108.84 Gb/s | bench run `workload`, frozen RTL `0eb6bd7` (run `checks-03`) |
| Transmit rate, slowest port | at least 108.7 Gb/s | 108.83 Gb/s | bench run `workload`, frozen RTL `0eb6bd7` (run `checks-03`) |
| Pause request latency | at most 6 cycles | 6 cycles | bench run `pause`, frozen RTL `0eb6bd7` (run `checks-03`) |
| Setup at 850 MHz, SS, 5% OCV, 35 ps | no negative slack | partition -121.1 ps; top -92.5 ps, fabric outputs -145.8 ps | sign-off runs `pfc_port-22`, `sulmona_pfc-10` |
| Hold at SS and FF | no negative slack | partition -2.0 ps at FF on 7 scan paths; top -4.4 ps at FF on 27 register-bus paths | sign-off runs `pfc_port-22`, `sulmona_pfc-10` |
| Static IR drop, top | 1.7% per rail | VDD 3.92%, VSS 3.64% | sign-off run `sulmona_pfc-10` |
| Insertion delay | 595 ps core, 714 ps control | flat, extracted, SS: core_clk up to 953 ps, ctrl_clk 928 ps | `make check-clock` on `pfc_port-22` and `sulmona_pfc-10` (run `checks-06`) |
| Skew per domain | at most 100 ps | flat, extracted, SS: core_clk 201 ps, ctrl_clk 2 ps | `make check-clock` (run `checks-06`) |
| Port register skew (partition) | 5% of the period, 58.8 ps | 75 ps, 2 of 780 registers over (was 346) | sign-off run `pfc_port-22` |
| SLVT share | at most 35% of instances | partition 5.5% of all placed cells (7.7% of logic cells), top 10.7% (20.7%) | `make check-slvt` on the final databases of `pfc_port-22` and `sulmona_pfc-10` (run `checks-06`) |
| Partition starting utilization | 54% | 53.9% | `make check-util` on the scan database of `pfc_port-19` |
| Channels between partitions | at most 12 um | 10 um | top floorplan, commit `af3f189` |
| Static IR drop | 2.5% per rail (0.8% partition, 1.7% top) | partition within its share (sign-off ir check passes, run `pfc_port-22`; VDD 0.38%, VSS 0.42% in `pfc_port-21`) | sign-off runs |
| Scan | every chain shifts | 36 chains, all 62,714 flops, on the final netlists of both routed levels | `make check-scan`, run `checks-06` |
| Global route against OpenRCX | within 5% | total capacitance +0.6% (partition), -1.8% (top); per layer up to +34% (M2, partition) and path delay error up to 20.7% and 30.0%: fails | `make check-correlation`, run `checks-06` |
| Stage margins hold after routing | every path | 88 partition and 280 top endpoints lose their margin (443 and 403 before the calibration) | `make check-margin`, run `checks-06` |
| Size | about 207,000 instances planned | about 554,000 placed instances | run `trial-01` |

The size is more than twice the first estimate. The Sulmona-PFC plan
(section Levels) gives the measured counts and the reason the buffer depth
stays at 512 cells.

## Status

### Closed

- The specification (Sulmona-PFC interface), the plan, the integration
  notes and the design review. Every review finding is covered by a run or
  listed as open.
- The Murphi models of the pause request protocol and of the link manager
  with its paired free lists, which both pass (`make model`), and the
  Python reference model.
- The RTL of every unit of both levels, frozen at commit `0eb6bd7`
  (Sulmona-PFC plan, Verification plan). On it the self-checking testbench
  passes all eleven runs on both levels, line and branch coverage is 100%
  with one listed exclusion, and the mutant run catches 28 of 30 mutants
  and 17 of 20 control mutants (run `checks-03`). The partition's sign-off
  runs catch 26 of 30 and 18 of 20, and the record of sign-off run
  `pfc_port-21` lists the survivors.
- The four-state reset check of the RTL and of both final netlists, the
  scan flush through all 36 chains, the SLVT share and the partition's
  starting utilization (run `checks-06`). Each bad input of the netlist
  checks fails as expected (`make check-cases`, run `checks-05`).
- The constraints of both levels in both modes. `signoff run --early`
  passes in CI on the partition's placed database and on the top's
  synthesized netlist.
- Synthesis, placement, clock trees and routing of both levels on the
  designed floorplan, with four scan chains in each partition and four in
  the top (runs `pfc_port-22` and `sulmona_pfc-10`). The top is built in
  one pass on the routed partition's final views. Its trunk keeps the
  triple-width rule through global route, and it routes with no violation.
- At sign-off the partition's LVS and IR drop pass (run `pfc_port-22`), and
  so do the top's LVS, routing, crossings, DRC with the trunk's width rule,
  and LEF comparison (run `sulmona_pfc-10`).

### Open in the measured runs

Each of these misses stands in `signoff/pending` with its figure, and the
run records give the figures and causes in full.

- Partition sign-off (run `pfc_port-22`, SIGNOFF OPEN). The misses are
  setup, slew on long nets, the skew of two port registers and one M4
  spacing marker.
  The worst paths run through placement-stage buffers that nothing
  resized, because the repair after the resistance-aware global route
  stopped on a router error and was taken out (Design review, C23).
- Top sign-off (run `sulmona_pfc-10`, SIGNOFF FAIL with 22 checks passed).
  The misses are IR drop, setup in the strip and on the fabric outputs
  (C22), hold at FF on 27 register-bus paths, 21 clock pins over the clock
  slew limit at TT, 549 pins over the slew limit at SS, and the levels
  check, which reads the partition's OPEN verdict. The flow's own final report, which loads both corners in one
  session, reads a scan input at -260 ps that sign-off does not list (C25).
- Clock insertion and skew, flat and extracted (run `checks-06`). The top's
  registers came out later than the partitions' registers that they were
  padded to (C21), and the partition's region feeds padded every region
  (C24).
- Global route against extraction and the stage margins (run `checks-06`).
  The capacitance totals agree within 2%, but the figures per layer and the
  path delays do not, and 88 partition and 280 top endpoints lose their
  margin after routing.
- Flat timing across both levels (run `checks-06`). Besides the fabric
  beats, it finds hold misses on the MAC receive inputs and, in shift mode,
  on the register bridge, which the top's sign-off does not list. The
  difference has not been traced.

### Landed since the measured runs

These changes are committed but not yet measured in a complete layout or
sign-off run.

- The fabric output slice (commit `f053ae1`). The top has a two-entry
  register slice per port beside the north fabric pins, so that the outer
  partitions' beats get a whole cycle to reach it. A cell is now released
  at the slice, and the core reset must last at least 9 cycles. The
  testbench case that stalls the fabric behind the slice is still being
  written.
- The top's cell count with the slices. Its synthesis for the next top
  build gives 45,827 logic cells (37,307 before), against the 45,000 planned;
  the sign-off size check bounds it at 67,500 and passes
  (`signoff run --only size` on that netlist).
- The partition built as run `pfc_port-23` (commit `2581433`). Its clock
  tree uses SLVT clock cells and counts the region feeds once, and the
  design review gives its tree-stage figures (C24). Its `fab_tx_*` outputs
  are budgeted against the slice. The first full ECO is to run on this
  partition.
- The ECO attempt on the routed database of `pfc_port-22` (run
  `pfc_port-22-eco`). The repair against the extraction took setup from
  -121.1 ps to -59.4 ps, but its new nets were timed without wire, and the
  full re-route stood at 2,833 markers after 70 minutes and was stopped
  without writing a database. Changed nets now get the placement estimate
  in the ECO.
- The top's power grid and the partition abstract's supply pins. The IR
  drop of `sulmona_pfc-10` was traced to each partition's current entering
  the top's grid through a single via column (its IR-drop record). M8 and
  M9 are now filled with supply straps, and the abstract gives each M6
  strap in 5.4 um pieces. Both take effect in the next top build.

## Running it

### Landing checks

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the model tests, `signoff run --only
lock,design,bench,mutants,coverage` on the top and `--only
lock,design,bench` on the partition, the partition flow through
legalization, the top's synthesis on partition views from the partition's
RTL and pin plan, `signoff run --early` on both levels and the floorplan
check (which reads the partition through legalization). It ends with a
line `N passed, N failed`.

A run of `.ci/run` from a fresh clone of commit `54b9904`, with an empty
HOME, passed 8 of 8 in 40 minutes, over the 20-minute aim. No later commit
has been timed from a fresh clone. The earlier fresh-clone runs are in the
record of run `bench-02`.

### Sign-off

Sign-off is the installed command `signoff` (see `signoff help`). Each
level has its configuration in `signoff/` (`pfc_port.toml` and
`sulmona_pfc.toml`) beside the specification's limits
(`*.limits.toml`), and every open miss stands in `signoff/pending`. Only
SIGNOFF PASS signs a level off. `make signoff` rebuilds both levels from a
clean checkout to GDS, runs `signoff run` on the partition and then on the
top, runs the project's own checks, and fails unless every step passed.
It takes hours, so it runs outside CI.

### Make targets

| Target | What it builds |
|---|---|
| `make pfc_port-place` | partition from synthesis to detailed placement (`build/pfc_port/7_dpl.odb`) |
| `make pfc_port-9_grt` | partition through clock tree and global route |
| `make pfc_port-gds` | partition to its final database and GDS |
| `make sulmona_pfc-place` | top from synthesis to detailed placement |
| `make sulmona_pfc-gds` | top to its final database and GDS, on the partition's final views |
| `make pfc_port-signoff`, `make sulmona_pfc-signoff` | `signoff run` on one built level |
| `make signoff` | both levels from a clean checkout, their sign-off and the project's own checks, outside CI |
| `make checks` | the project's own four-state, scan, SLVT and utilization checks on the latest databases |
| `make check-timing` | flat timing, clock tree, correlation and margin checks on the routed levels |
| `make handoff` | hand-off views of both levels in `build/handoff`, with a manifest (`HANDOFF_RUN_PORT` and `HANDOFF_RUN_TOP` name the runs) |
| `make model` | both Murphi models (needs the `rumur` package), outside CI |

`build/` holds every result and is not committed. It can be a symbolic link
to a cache folder (`ln -s /path/to/cache build`).

### Runtimes

| Step | Time | Measured in |
|---|---|---|
| `make ci` from a fresh clone | 40 min | commit `54b9904` |
| Partition, global placement to the final stage | 101 min on 8 threads, detailed route on 14 | run `pfc_port-22` |
| Top, synthesis to detailed route | 87 min on 8 threads | run `sulmona_pfc-10` |
| Partition sign-off run | 49 and 50 min, beside the top's build | sign-off runs of `pfc_port-22` |
| Top sign-off run | 57 min at 14 jobs | sign-off run of `sulmona_pfc-10` |
| ECO re-route of the partition | stopped unfinished after 70 min on 10 threads | run `pfc_port-22-eco` |

The flow figures add up the stage times in the run records. The project's
own checks are not timed there.

## Tools

The project needs these installed tools and uses them where they lie:

- `signoff`, the sign-off command
- OpenROAD-flow-scripts with OpenROAD, Yosys and the ASAP7 platform
- Verilator 5 and Icarus Verilog
- KLayout
- Python 3 with pytest
- Rumur and a C compiler, for the models

## Folders

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | Python reference model |
| `models/` | Murphi models |
| `designs/` | design descriptions of both levels for sign-off |
| `constraints/` | SDC per level and mode |
| `flow/` | technology set-up script and the flow stages of both levels |
| `signoff/` | locked limits, sign-off configurations, open items |
| `doc/` | specification, plan, integration notes, design review |
| `tests/` | the project's own checks and the CI script, with their inputs in `tests/cases/` |
| `runs/` | run table, run records and layout pictures |
