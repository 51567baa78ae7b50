p384-synth: partition synthesized with 384 cells
================================================

We copied the partition's RTL (frozen at ``0eb6bd7``, flow of commit
``2581433``) and set ``CELLS = 384`` in the copy of ``pfc_port.sv``. The copy
went through the partition's own synthesis rule with the same configuration
and don't-use list. The ``-o`` options keep make from regenerating
``build/tech``, whose stamp was stale::

  make -o build/tech/stamp -o build/tech/dont_use.txt PORT=build/p384 TECH_DIR=build/tech \
    PORT_RTL="<copied files>" NUM_CORES=2 build/p384/1_synth.odb

An unchanged copy, synthesized the same way into ``build/p512``, gave
exactly the counts of the partition's own synthesis, so the two depths are
compared on one RTL and one flow. The counts come from ``synth_cells.txt``,
which counts standard cells without the 18 macros. The last column also
leaves out buffers, inverters and ties.

=========  ===============  =======  ==================  ======================
Depth      Standard cells   Flops    Cell area (um2)     Without buffers, ties
=========  ===============  =======  ==================  ======================
512        54,386           7,127    6,610.8             43,095
384        54,662           7,127    6,645.3             43,173
=========  ===============  =======  ==================  ======================

Yosys counts 54,404 and 54,680 cells with the macros. The flop count is the
same because cell numbers stay 9 bits and the free count 10 bits at both
depths, and only constants in the link manager change. Of the 276 extra
cells at 384, 198 are buffers and inverters (11,488 against 11,290), and the
rest come from small differences in mapping. The smaller buffer saves no
area, so the partition keeps 512 cells. The 384-cell netlist was not placed.
