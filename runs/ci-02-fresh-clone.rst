ci-02: CI from a fresh clone with the lanes and the faster bench build
=====================================================================

``.ci/run`` from a fresh clone of commit ``3ce42a5``, with an empty HOME,
while the top's flow ran on 6 threads beside it. It passed all 13 steps in
1,429 s::

  PASS  lock (1 s)
  PASS  model (1 s)
  PASS  tech (3 s)
  PASS  mutants_top (1107 s)
  PASS  flow_port (1000 s)
  PASS  place_port (414 s)
  PASS  floorplan (3 s)
  PASS  early_port (207 s)
  PASS  coverage_top (106 s)
  PASS  bench_top (80 s)
  PASS  synth_top (144 s)
  PASS  early_top (131 s)
  PASS  bench_port (81 s)

  13 passed, 0 failed

Against run ci-01's estimate of about 30 minutes, the bench builds now take
about a minute and a half (run bench-04), so the bench, coverage and
partition lanes end within six minutes. The partition's flow lane, on two
threads through placement and one for legalization beside its early run,
is now the longest at 1,417 s, with the top's mutants at 1,107 s. Moving the
idle lanes' threads to the flow lane is the next step toward 20 minutes;
it was not timed here.
