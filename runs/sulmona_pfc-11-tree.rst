sulmona_pfc-11: top with fabric slices, SLVT trunk and filled M8/M9
===================================================================

The top rebuilt from synthesis on the final views of run pfc_port-22 (their
supply straps split into pieces), with the fabric slices (RTL ``f053ae1``),
SLVT clock cells, the trunk held against repairs, long leaf nets buffered
beside their sinks, and M8 and M9 filled with supply straps. The run stopped
in its global-route stage, when the partition of run pfc_port-23 was ready
to replace the views, and served to try the new tree. Two earlier starts
stopped in the tree stage: the tree builder's own repair and
``repair_clock_nets`` stop on held nets (RSZ-3006), and the balance's
padding cannot reconnect a held net (ODB-0372), so the trunk is now held
only after the balance and the builder's repair is off.

Tree stage, slow corner
-----------------------

==================================  ==================  ==================
Figure                              sulmona_pfc-10      sulmona_pfc-11
==================================  ==================  ==================
Partition clock pins                329.1 to 400.6 ps   293.4 to 315.9 ps
Top registers, mean (padded)        734.7 ps            670.9 ps
Top registers, spread               111.1 ps            93.7 ps
Control-clock registers             654.7 ps            598.3 ps
Setup after the stage's repair      -88.9 ps            +1.7 ps
==================================  ==================  ==================

The top's registers are padded by 11 to 14 stages of 26 ps to reach the
partitions' registers (the pin plus the view's 375.2 ps), so the insertion
is still set by the partition.

The global route's estimate then read -22.2 ps of setup at slow before its
repair. Hold at this stage is left to the per-corner hold stages.
