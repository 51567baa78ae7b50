checks-02: scan flush and four-state check on the new netlists
==============================================================

Commit ``9830a74``. The scan flush and the four-state reset check read the
newest scan-stitched database of each level: the partition's final database
of run pfc_port-18 and the top's legalized database of run sulmona_pfc-07
(the top has no newer routed database).

Scan flush (``make check-scan-port``, ``make check-scan-top``)::

  SCAN traced 4 chains, 7095 of 7095 scan flops, lengths 1773 to 1774
  SCAN PASS: 72 bits through each of 4 chains
  SCAN traced 36 chains, 62459 of 62459 scan flops, lengths 1424 to 1774
  SCAN PASS: 72 bits through each of 36 chains

Both pass. The partition's flush had stopped on the name clash of run
pfc_port-17, and the top's flush had not run on a netlist with the
partitions' chains before.

Four-state reset check on the netlists (``make check-xprop-netlist``)::

  XCHECK netlist, both resets low for 8 cycles, then 200 cycles checked
  XCHECK unknown s_axi_awready in 4 cycles, from cycle 0 to 3 after the release
  XCHECK unknown s_axi_wready in 4 cycles, from cycle 0 to 3 after the release
  XCHECK unknown s_axi_arready in 4 cycles, from cycle 0 to 3 after the release
  XCHECK unknown s_axi_bvalid in 4 cycles, from cycle 0 to 3 after the release
  XCHECK unknown s_axi_rvalid in 4 cycles, from cycle 0 to 3 after the release
  XCHECK unknown irq in 4 cycles, from cycle 0 to 3 after the release
  XCHECK FAIL: 6 control outputs unknown after reset

This fails, and it is a consequence of commit ``36e97a9``: the AXI outputs
now come straight from control-domain flops, with no core-clock mask. The
divider's toggle flop has no reset, so in four-state simulation the control
clock is unknown until the divider is held, the control flops never see a
known edge inside the first reset, and they stay unknown until the hold
counter's two control edges after the release. The RTL check passes because
an unknown condition in an RTL if statement takes the else branch. A fix
(a defined divider state under reset, or the outputs held low until the
control domain has seen its reset) and a rerun are needed.
