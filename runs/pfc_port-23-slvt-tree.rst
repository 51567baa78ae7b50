pfc_port-23: SLVT clock tree, region feeds counted once
=======================================================

The partition rebuilt from synthesis (commit ``2581433``, RTL ``0eb6bd7``)
with SLVT clock cells, the region feeds counted once (design review C24) and
the ``fab_tx_*`` outputs budgeted at 900 ps outside. Stages to the tree on 4
threads, detailed route on 10, in a folder of its own beside run
pfc_port-22's.

Tree stage
----------

=====================================  ==============  ==============
Figure, tree stage, slow corner        pfc_port-22     pfc_port-23
=====================================  ==============  ==============
Region feed stages                     17              5
Register insertion, mean               410.3 ps        281.7 ps
Register insertion spread              104.1 ps        49.9 ps
Boundary-group delay stages            85              15
SRAM lead on the registers at FF       43.8 to 118.4   -17.9 to 56.7
Setup after the stage's repair         -76.6 ps        -32.0 ps
Hold buffers                           956             550
=====================================  ==============  ==============

The faster tree leaves the SRAM branch, which was built to lead slower
registers, with too little lead on the south tier's far banks (banks 2 and
3 trail the register mean by up to 17.9 ps at FF). Hold into those macros is
left to the repairs.

Global and detailed route
-------------------------

The resistance-aware global route estimated -49.7 ps of setup at slow
(-93.9 ps in pfc_port-22) and -6.2 ps of hold at fast. The detailed route
took 3,442 s on 10 threads (about 35 GB) and ended with five markers, all on
two read-data nets of ``g_bank[2].u_low`` at the macro's pin edge: three
M4 shorts (with the macro and with VSS) and two V4 cuts in the blockage
that keeps vias off the macros' edges.

Extraction
----------

::

  extracted    slow     setup WNS  -169.5  TNS  -11280.4  hold WNS    18.6
  extracted    fast     setup WNS    18.5  TNS       0.0  hold WNS    -9.5

The total is better (TNS -11,280 ps against -16,865 ps), the worst path
worse. It runs from ``rd_bank_q[0]`` to ``rd_data[29]``: the launching
register is clocked at 316 ps and the capturing one at 249 ps, so 67 ps of
the cycle go to skew, and the path still passes placement-stage buffers
that nothing resized (a BUFx2 at 167 ps, a BUFx3 driving 50 fF, after which
the next gate takes 310 ps). The partition's views give a mean register
insertion of 260.9 ps at slow (375.2 ps in pfc_port-22).

Not done in this run: the ECO on the routed database, and a sign-off run.
