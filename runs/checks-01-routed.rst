checks-01: the project's own checks on the routed levels
========================================================

Run on the final databases of pfc_port-17 and sulmona_pfc-06 (commit
``8428389`` and earlier flow), beside the sign-off runs.

=========================  =======  ==================================================
check                      result   figure
=========================  =======  ==================================================
four-state reset check     PASS     ``make check-xprop``: no control output unknown
                                    after reset (RTL)
SLVT share, partition      PASS     ``tests/check_cells.py slvt`` on ``final.odb``
SLVT share, top            PASS     8.4% of 421,914 placed cells with taps, fill and
                                    decap; 21.2% without them (limit 35%)
scan flush, partition      FAIL     4 chains of 1,773 to 1,774 flops traced, all 7,095
                                    scan flops; iverilog refused the final netlist,
                                    which declares ``clock_root6664``,
                                    ``north_clock_root`` and ``sram_clock_root`` both
                                    as cell and net
flat timing                FAIL     ``make check-flat``: both final netlists, each partition copy's SPEF
                                    read with -path: 420 loaded drivers with partial
                                    parasitics (the same name clash); func SS setup
                                    -465.4 ps (15,506 endpoints); func FF hold
                                    -208.8 ps (8,506 endpoints); shift FF hold
                                    -208.8 ps
=========================  =======  ==================================================

Not run this session: the scan flush of the top (it reads the partition's
netlist, which has the clash), the four-state check on the final netlists,
the clock insertion and skew check, the correlation and margin table, and
the bad-input cases of the timing checks, which read the same final
netlists and SPEF. The name clash is fixed in both tree scripts (commit
``8913a8e``); both levels must be rebuilt from the clock tree before these
checks can pass or be judged.
