checks-07: own checks on pfc_port-23 and sulmona_pfc-12
========================================================

The project's routed checks on the partition of run pfc_port-23, its global
route (``9_grt.odb``) against its final extraction, run for the partition
alone with ``tests/timing/routed.py`` (the top's level waits for run
sulmona_pfc-12).

Global route against extraction (correlation)
---------------------------------------------

::

  M2      estimate 40,398.4 fF, extracted 30,238.3 fF (+33.6%)   over
  M4      estimate 39,988.1 fF, extracted 47,554.4 fF (-15.9%)   over
  M5      estimate 39,167.3 fF, extracted 38,771.4 fF (+1.0%)
  total   estimate 185,719.1 fF, extracted 185,287.2 fF (+0.2%)
  delay on the 200 worst setup paths: error up to 14.1%, mean -3.8%

  CORRELATION FAIL (M2, M4, path delay)

The total stays within 1% after the calibration, and the path error falls
from 20.7% (pfc_port-22) to 14.1%. The global route still puts about a
third more wire on M2 and less on M4 than the detailed router.

Stage margins
-------------

::

  level     endpoints  GR slack >= 15  extracted < 0  GR WNS  extracted WNS  worst change
  pfc_port      16955           16784            237   -49.8         -169.2        -141.6

  MARGIN FAIL: 237 endpoints, for example u_dequeue.qstat_head_cells[0] D:
  42.8 ps at global route, -68.9 ps extracted

237 endpoints that met the 15 ps margin at global route miss after
extraction (88 in pfc_port-22). The worst changes follow the clock: the
extracted tree puts up to 67 ps between registers that the estimate kept
closer, on top of the wire error.

The clock, flat timing and the top's correlation and margin checks below
ran once the top of run sulmona_pfc-12 was built. Not run here: the
netlist checks (scan flush, four-state, SLVT, utilization) on the new
layouts.

Clock tree, flat, extracted, SS (``make check-clock``)
------------------------------------------------------

On pfc_port-23 and sulmona_pfc-12::

  core_clk skew terms: trunk spread 27.9 ps (partition register means 696.6 to 724.5 ps),
    partition spread 80.1 ps (worst copy), top registers 683.2 to 765.7 ps against the
    partitions' 647.9 to 755.9 ps
  core_clk: insertion 765.7 ps (limit 595), register skew 117.8 ps (limit 100)
  ctrl_clk: insertion 778.4 ps (limit 714), register skew 2.6 ps

  CLOCK FAIL: core_clk insertion 765.7 ps is over 595 ps
  CLOCK FAIL: core_clk skew 117.8 ps is over 100 ps
  CLOCK FAIL: ctrl_clk insertion 778.4 ps is over 714 ps

Against checks-06 (953.1 ps, 200.6 ps; 928.2 ps) the trunk's spread fell
from 86.6 ps to 27.9 ps and the partition's own spread from 114.0 ps to
80.1 ps. The insertion is still the partition's tree behind a 300 ps trunk,
and the top's own registers, padded to the partitions at the estimate, end
up to 10 ps after the partitions' latest register at extraction.

Flat timing (``make check-flat``)
---------------------------------

Both final netlists, each partition copy's SPEF read with ``-path``, one
session a mode and corner::

   mode  corner  setup WNS    setup TNS  viol  hold WNS   hold TNS  viol
   func      ss     -168.0     -41466.0  1574       5.3        0.0     0
   func      ff      147.7          0.0     0     -20.7    -1900.3   468
  shift      ss      412.8          0.0     0    -456.6   -24060.7    55
  shift      ff      609.2          0.0     0    -385.6   -22452.9   514

The fabric beats are no longer among the setup misses (-174.6 ps in
checks-06); the worst path is the partition's read-data select path, as in
its own sign-off. The MAC receive inputs miss hold by up to 20.7 ps at FF,
and in shift mode the register bridge's ``req_wdata`` to ``bus_wdata`` D pins
miss by up to 456.6 ps, where the top's sign-off lists neither. These two
differences are still not traced.

Top level (correlation and margin)
----------------------------------

With the top of run sulmona_pfc-12 (its hold stage's database against its
final extraction)::

  sulmona_pfc  total 261,807.6 fF estimated, 271,188.6 fF extracted (-3.5%)
               M4 -12.0%, M5 +83.8%, M6 -10.9%, M7 +69.6%
  delay on the 200 worst setup paths: error up to 21.7%, mean -7.4%
  margin: 5 of 19,946 endpoints lose their 15 ps margin (280 in checks-06)

M5 and M7 carry little of the top's wire, so their ratios are large on
small totals. The margin misses fell with the fabric slice.
