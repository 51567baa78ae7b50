sulmona_pfc-15: the top rebuilt on the views of pfc_port-27
==========================================================

The top from synthesis on the final views of run pfc_port-27 (flow of
commit ``cdc517e``, RTL with the fabric slice ``f053ae1``), on 6 threads to
the hold stages and 9 for the detailed route, beside the partition's
sign-off and a CI run. It is the first top built with the tree stage's
leaf repeaters named apart from their loads (run sulmona_pfc-14).

=============  ========  ===================================================
Stage          Time      Result
=============  ========  ===================================================
1_synth        170 s
3_pdn          671 s
5_gpl          1,241 s
7_dpl          680 s
8_cts          1,063 s   partition pins 293.2 to 315.7 ps at slow, top
                         registers 552.2 ps mean against the partitions'
                         555.6 ps, setup +12.0 ps after repair
9_grt          1,789 s   -19.0 ps at slow, repaired -18.8 ps (TNS -124.9 ps)
9_hold_fast    139 s     37 hold buffers, +6.0 ps hold at fast
9_hold_slow    82 s      no buffers, setup -18.4 ps (TNS -122.1 ps)
10_drt         2,327 s   0 violations, 14.6 GB at its peak, 9 threads
=============  ========  ===================================================

The partition's view gives a register mean of 258.6 ps behind its clock
pin at slow (255.8 ps for pfc_port-24). The tree stage padded every branch
of the top's registers by 6 to 11 stages of 26 ps to meet the partitions'
registers. Three leaves of ``clock_tap_1`` read 71.6 to 79.2 ps of clock
slew at their registers on the tree's estimate, with BUFx16f drivers that
the stage did not size further, which is the class of the two clock pins
over 60 ps at TT in sulmona_pfc-13.

The two-corner figures of the global-route stage for hold (-624 ps at
fast) count the core-to-control checks with both corners loaded and are
not used (design review C25). The hold stages, one corner each, read +6.0
and +22.2 ps after their repair.

The detailed route ended with no violations (24,891 after its first pass,
4,313 after its second). The extraction, the two post-route ECO stages and
the sign-off of this database were not reached in the session.
