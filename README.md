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

![Top level of run sulmona_pfc-12: the eight partitions in a row under the strip, the strip's cells coloured by unit with the clock tree drawn over them](runs/sulmona_pfc_units.png)

Close-ups of the strip's centre show its cells by unit
([runs/sulmona_pfc_centre_units.png](runs/sulmona_pfc_centre_units.png)) and
its wires by metal group
([runs/sulmona_pfc_centre_metals.png](runs/sulmona_pfc_centre_metals.png)).
The partition of run `pfc_port-28`, with its SRAM tiers north and south and
the middle band between them, is drawn by unit with its clock tree in
[runs/pfc_port_units.png](runs/pfc_port_units.png) and by metal group in
[runs/pfc_port_metals.png](runs/pfc_port_metals.png). The pictures are
drawn by `flow/common/render_units.py` from the final databases.

## Targets and measured results

**The design is not signed off.** Neither level has given SIGNOFF PASS, and
neither has been signed off on the current RTL, which carries the changes
for five defects found at the pins (design review C26 to C30). The
partition has been laid out again on it (run `pfc_port-28`, flow of commit
`e9d31f6`, RTL `3a07533`), and its sign-off run ended SIGNOFF FAIL with 22
checks passed: the `rtl` check (registers of unpacked arrays unpaired by
name) and the die-area goal (58,930 against 58,800 um2) failed, and
routing (14 markers at the macros' pin edges), LVS (two of them, shorts to
a supply), slack (-100.1 ps at SS on 115 endpoints) and slew (607 pins)
are open ([runs/pfc_port-28-defects.rst](runs/pfc_port-28-defects.rst)).
The top's rebuild on the current RTL (run `sulmona_pfc-16`) reached its
hold stages and has not been signed off. Its latest sign-off run
(`sulmona_pfc-13`, on the views of `pfc_port-24`) is of the RTL before the
changes and ended SIGNOFF OPEN with 26 checks passed and slack, clocks,
electrical and the partition's verdict open.

The partition's figures come from run `pfc_port-28` and its sign-off,
except where a row names `pfc_port-27` (flow of commit `cdc517e`, RTL
frozen at `0eb6bd7`, before the five changes). The top's
come from run `sulmona_pfc-13` (flow of `34a3365` to the detailed route and
`6c8d6a3` for its fast-corner ECO, RTL with the fabric slice `f053ae1`, on
the final views of `pfc_port-24`) and its sign-off run
([runs/sulmona_pfc-13-eco.rst](runs/sulmona_pfc-13-eco.rst)), with the
slow-corner ECO of run `sulmona_pfc-14`. The project's own checks come from
runs `checks-06` to `checks-08`, on earlier layouts, and the testbench
figures from run `bench-05` on the current RTL (commit `3a07533`). Each row
names its run, and the run records in `runs/` tell how each figure came
about.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Receive rate, slowest port | at least 108.7 Gb/s | 108.84 Gb/s | bench run `workload` (run `bench-05`) |
| Transmit rate, slowest port | at least 108.7 Gb/s | 108.81 Gb/s | bench run `workload` (run `bench-05`) |
| Pause request latency | at most 6 cycles | 6 cycles | bench run `pause` (run `bench-05`) |
| Setup at 850 MHz, SS, 5% OCV, 35 ps | no negative slack | partition -100.1 ps (115 endpoints), outputs met; top, before the changes, -39.9 ps (19 endpoints, the pause-ready inputs), fabric outputs met | sign-off runs `pfc_port-28`, `sulmona_pfc-13` |
| Hold at SS and FF | no negative slack | partition -1.1 ps at FF on 2 MAC receive input paths; top -1.6 ps at FF on one register-pipe scan path after the fast-corner ECO (-15.1 ps on 101 endpoints in `sulmona_pfc-12`) | sign-off runs `pfc_port-28`, `sulmona_pfc-13` |
| Static IR drop, top | 1.7% per rail | VDD 0.56%, VSS 0.54% (3.92% in `sulmona_pfc-10`) | sign-off run `sulmona_pfc-13` |
| Insertion delay | 595 ps core, 714 ps control | flat, extracted, SS: core_clk up to 765.7 ps, ctrl_clk 778.4 ps | `make check-clock` on `pfc_port-23` and `sulmona_pfc-12` (run `checks-07`) |
| Skew per domain | at most 100 ps | flat, extracted, SS: core_clk 117.8 ps (trunk 27.9, partition 80.1), ctrl_clk 2.6 ps | `make check-clock` (run `checks-07`) |
| Port register skew (partition) | 5% of the period, 58.8 ps | 54.5 ps at FF (43.1 at SS), none of the port registers over | sign-off run `pfc_port-28` |
| SLVT share | at most 35% of instances | partition 6.4% of all placed cells (8.6% of logic cells), top 10.7% (20.7%) | `make check-slvt` on the final databases of `pfc_port-28` (run `checks-09`) and `sulmona_pfc-10` (run `checks-06`) |
| Partition starting utilization | 54% | 53.9% | `make check-util` on the scan database of `pfc_port-28` (run `checks-09`) |
| Channels between partitions | at most 12 um | 10 um | top floorplan, commit `af3f189` |
| Static IR drop | 2.5% per rail (0.8% partition, 1.7% top) | partition VDD 0.40%, VSS 0.33% | sign-off run `pfc_port-28` |
| Scan | every chain shifts | partition: 4 chains, 7,309 flops on `pfc_port-28` (run `checks-09`); top: open, last passed on `sulmona_pfc-10` before the fabric slices (run `checks-06`) | `make check-scan` |
| Global route against OpenRCX | within 5% | total capacitance +0.2% (partition), -3.5% (top); per layer up to +33.6% (M2, partition) and +83.8% (M5, top, small totals); path delay error up to 14.1% and 21.7%: fails | `make check-correlation` on `pfc_port-23` and `sulmona_pfc-12` (run `checks-07`) |
| Stage margins hold after routing | every path | 237 partition and 5 top endpoints lose their margin (88 and 280 in `checks-06`) | `make check-margin` (run `checks-07`) |
| Size | about 207,000 instances planned | about 554,000 placed instances | run `trial-01` |

The size is more than twice the first estimate. The Sulmona-PFC plan
(section Levels) gives the measured counts and the reason the buffer depth
stays at 512 cells.

## Status

### Closed

- The specification (Sulmona-PFC interface), the plan, the integration
  notes, the flow guide and the design review. Every review finding is
  covered by a run or listed as open.
- The Murphi models of the pause request protocol and of the link manager
  with its paired free lists, which both pass (`make model`), and the
  Python reference model, which releases a cell at the fabric slice.
- The RTL of every unit of both levels, frozen at commit `0eb6bd7`, the
  fabric output slice added after the freeze (commit `f053ae1`, reason in
  the Sulmona-PFC plan, Verification plan), and the changes for five
  defects shown at the pins (design review C26 to C30, commits up to
  `3a07533`). The self-checking testbench passes all twelve runs, the
  twelfth holding one test of each defect, each of which fails on the RTL
  before its change (run `bench-05`). On the RTL with the slice, line and
  branch coverage was complete with one listed exclusion and the mutant run
  caught 28 of 30 and 18 of 20 control mutants (run `bench-03`); four
  survivors are listed there. Coverage and mutants with the twelfth run
  are measured by CI only.
- The four-state reset check of the RTL (`make check-xprop`, commit
  `3a07533`).
- The SLVT share and the partition's starting utilization (runs
  `checks-06` and `checks-09`). Each bad input of the netlist checks fails
  as expected (`make check-cases`, run `checks-05`).
- The constraints of both levels in both modes, with the partition's
  `fab_tx_*` outputs budgeted against the slice. `signoff run --early`
  passes in CI on the partition's placed database and on the top's
  synthesized netlist.
- The partition's clock tree: SLVT clock cells and region feeds counted
  once (design review C24) bring the registers' insertion to 281.7 ps mean
  with 49.9 ps of spread at the tree stage (410.3 and 104.1 ps before), and
  the port registers' skew passes at sign-off at every corner (runs
  `pfc_port-23` and `pfc_port-24`).
- At the partition's sign-off the IR drop, DRC, LVS, equivalence,
  crossings, power, bench, gate simulation, mutants and coverage pass (run
  `pfc_port-24`; LVS had one short in `pfc_port-23`).
- The top's IR drop (run record `sulmona_pfc-10-ir`): each partition's
  current had entered the top's grid through one via column. With M8 and
  M9 filled and the abstract's supply straps in pieces, the sign-off run of
  `sulmona_pfc-12` reads 0.57% against 1.7%.
- The fabric outputs: with the slice they are no longer among the top's
  setup misses at sign-off or in the flat check (runs `sulmona_pfc-12`,
  `checks-07`).

### Open

Each of these misses stands in `signoff/pending` with its figure, and the
run records give the figures and causes in full.

- A frame longer than six beats can still stop part way on `fab_tx_` when
  its next cell's link word waits behind the link memory's writes, with the
  free cells skewed to one parity and frames of at most 16 bytes back to
  back (design review C26). `make check-gapless-skew` shows it and fails
  (run `bench-05`). The interface states the limitation.

- The top's scan flush and the four-state reset check of both final
  netlists have not run on the delivered design, since the top has not
  been rebuilt on the current RTL. They last passed on `pfc_port-22` and
  `sulmona_pfc-10` (run `checks-06`), whose top has no fabric slices. The
  partition's own 4 chains pass on `pfc_port-28` (run `checks-09`).

- The top on the current RTL: its rebuild on `pfc_port-28`'s views (run
  `sulmona_pfc-16`) reached its hold stages with +18.0 ps of setup at the
  global route and hold met at both corners, but its detailed route,
  extraction, ECOs and sign-off, and the own checks of both final
  netlists, are still to run.
- Partition setup (-100.1 ps at SS, 115 endpoints), hold (-1.1 ps at FF on
  2 MAC receive inputs) and slew (607 pins), sign-off run `pfc_port-28`.
  The global route read -9.4 ps and the repair +16.1 ps on its estimate,
  but the detailed router's wire still costs about 100 ps on nets beside
  the bank channels' mouths (C23). The post-route ECO that buffers was not
  run, and the one that only swaps Vt flavours crashes on a routed
  database (run record `pfc_port-28`).
- Partition routing and LVS: 14 router markers at the macros' pin edges
  (`g_bank[1]`, `g_bank[3]`, `g_bank[4]` and `g_bank[7]`), two of them V4
  shorts of read-data nets to VSS and VDD that LVS reports. The router
  drops onto the macros' pin edges inside the via blockage, as in
  `pfc_port-23`, `-24` and `-27`, and routing the marker nets again did
  not clear it there.
- The partition's `rtl` check: 4,254 of 6,430 registers read as
  differing from the RTL, 4,016 of them behind registers that the check
  pairs with nothing, among them the words of the unpacked arrays in
  admission and pause generation, which the netlist names as one flattened
  word. The testbench passes on the final netlist (gatesim) and `equiv`
  passes; the cause has not been traced.
- The partition's die area, 58,930 um2 against the goal of 58,800 um2: the
  floorplan sized the core for 54% starting utilization from the
  synthesized cells, and the five changes added 3,657 cells. The floorplan
  now holds the die inside the goal (58,748 um2 at 54.1% on the same
  netlist), and no layout has been built with it yet.
- Top sign-off (run `sulmona_pfc-13`, with the slow-corner ECO of
  `sulmona_pfc-14` and a partial sign-off on it, both on the views of
  `pfc_port-24`): setup -39.9 ps on the pause-ready inputs (8 endpoints),
  most of it the partition's own pause-ready path and the rest the top's
  registers lying later than the partitions' (C21); hold -1.6 ps at FF on
  one register-pipe scan path; two clock pins at 63.9 ps of clock slew at
  TT; 178 slew pins at SS; and the partition's verdict. The top's rebuild
  on the views of `pfc_port-27` (run `sulmona_pfc-15`) reached its hold
  stages at -18.4 ps of setup with hold met at both corners, and its
  detailed route ended with no violations; its extraction, ECOs and
  sign-off are still to run.
- Clock insertion and skew, flat and extracted (run `checks-07` on
  `pfc_port-23` and `sulmona_pfc-12`): core_clk 765.7 ps against 595 ps
  with 117.8 ps of skew (trunk 27.9 ps, inside a partition 80.1 ps),
  ctrl_clk 778.4 ps against 714 ps (953.1, 200.6 and 928.2 ps in
  `checks-06`). The partition's tree takes about 260 ps behind its pin and
  the trunk about 300 ps, and the top's registers come out about 110 ps
  later than the tree stage estimated (C21).
- Global route against extraction and the stage margins (run `checks-07`):
  per layer (M2 and M4 on the partition, M4 to M7 on the top) and per path,
  and 237 partition endpoints and 5 top endpoints that lose their margin
  after routing.
- Flat timing across both levels (run `checks-07`): setup -168.0 ps inside
  the partitions (the fabric beats no longer miss), hold -20.7 ps at FF on
  the MAC receive inputs and, in shift mode, -456.6 ps on the register
  bridge, which the top's sign-off does not list. The difference has not
  been traced.
- CI takes 24 minutes from a fresh clone (1,429 s, 13 of 13 steps passed,
  commit `3ce42a5`, run `ci-02`) against the 20-minute aim, with the top's
  flow running beside it on 6 threads. The partition's flow lane (1,417 s
  on 2 threads) and the top's mutants (1,107 s on 7) now set the length,
  and the bench, coverage and partition lanes end within six minutes, so
  their threads would serve the flow lane better.

## Running it

### Landing checks

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the model tests and the technology set-up, and
then five lanes side by side, each on a fixed number of threads, 15 in all:

| Lane | Threads | Steps |
|---|---|---|
| Mutants | 8 | the top's `signoff run --only mutants` |
| Flow | 4 | the partition flow through legalization, the floorplan check (which reads the legalized partition) and `signoff run --early` on the partition after global placement |
| Coverage | 1 | the top's `signoff run --only coverage` |
| Top | 1 | the top's `signoff run --only lock,design,bench`, its synthesis on partition views from the partition's RTL and pin plan, and its early run |
| Partition | 1 | the partition's `signoff run --only lock,design,bench` |

It ends with a line `N passed, N failed`, and a step whose input failed
counts as failed. The top's bench, coverage and mutants run as separate
signoff runs because each builds the bench with Verilator, and within one
run a build holds four threads, so a third build waits until one of the
first two ends.

A run of `.ci/run` from a fresh clone of commit `75fced0`, with an empty
HOME, passed 8 of 8 in 50 minutes (3,001 s), before the lanes. The top's
signoff run set the length: its mutants took 2,875 s, because their build
started only when the bench's and coverage's builds had ended. The record
of run `ci-01` gives the time of each part and the lanes. The earlier
fresh-clone runs are in the record of run `bench-02`.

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
| `make pfc_port-9_repair` | partition repaired on the global route's estimate and routed again globally |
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
| `make ci` from a fresh clone | 24 min, with the top's flow on 6 threads beside it | commit `3ce42a5`, run `ci-02` |
| Verilator build of the bench | about 100 s at 1 thread (10 s verilation, 90 s compile) | run `bench-04` |
| Partition, synthesis to the final stage | 114 min: 47 min on 12 threads to the repair, 65 min of detailed route and 2 min of final stage on 14 | run `pfc_port-28` (second route) |
| Top, synthesis to detailed route | 87 min on 8 threads | run `sulmona_pfc-10` |
| Partition sign-off run | 32 min at 10 jobs, beside the top's synthesis and placement on 5 threads | sign-off run of `pfc_port-28` |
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
