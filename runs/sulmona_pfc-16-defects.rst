sulmona_pfc-16: the top on the RTL of the five changes, to its hold stages
=========================================================================

The top from synthesis on the final views of run pfc_port-28 (RTL of
commit ``3a07533``, flow of commit ``e9d31f6``), on 5 threads to global
placement beside the partition's sign-off and on 14 from legalization on.
The run stopped at the end of the session after its hold stages; the
detailed route was started but its result is not part of this record.

=============  ========  ===================================================
Stage          Time      Result
=============  ========  ===================================================
1_synth        140 s
3_pdn          553 s
5_gpl          764 s     5 threads
7_dpl          724 s     14 threads; placement estimate +104.8 ps
8_cts          917 s     partition pins 292.7 to 315.1 ps at slow, top
                         registers 548.9 ps mean against the partitions'
                         556.3 ps, core_clk skew 93.2 ps on the estimate,
                         setup +31.0 ps after repair
9_grt          1,182 s   +18.0 ps at slow, no overflow, 1,655,881 um of wire
9_hold_fast    99 s      36 hold buffers, +6.0 ps hold at fast
9_hold_slow    73 s      no buffers, setup +18.0 ps, hold +21.2 ps at slow
=============  ========  ===================================================

Against sulmona_pfc-15 (RTL before the changes, on pfc_port-27's views) the
global route reads +18.0 ps of setup instead of -19.0 ps, and the hold
stages need 36 buffers instead of 37. The partition's view gives a register
mean of 259.8 ps behind its clock pin at slow (258.6 ps for pfc_port-27).

The two-corner hold figures of the tree and global-route stages (-715.3 and
-610.3 ps at fast) count the core-to-control checks with both corners
loaded, where the control clock takes the slow corner's latency up to its
divider, and are not used (design review C25). The hold stages, one corner
each, read +6.0 and +21.2 ps after their repair.

The global route warned about missing routes to pins of the credit table's
count nets (EST-0026, over 1,000 times) while it repaired; the stage ended
normally and the hold stages read the written database.

Not run: the detailed route to completion, the extraction, the two
post-route ECO stages, the final stage, the merge with the partitions'
GDS, the top's sign-off and the own checks of both netlists.
