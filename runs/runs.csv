run,commit or working state,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
pfc_port-01,03dbc6f,pfc_port,placement (7_dpl) + global route estimate,9.4,0.0,,12957,,7226.9,place estimate after 5 rip-up rounds; 10323 on M2; full global route unfinished after 20 min
pfc_port-02,working (place experiment),pfc_port,global placement + global route estimate,,,,15699,,,write-data buffer per channel and hard channel keep-outs; buffers undone by timing-driven placement; writer register placed in the south band
pfc_port-03,working (place experiment),pfc_port,global placement,,,,,,,band regions (INCLUSIVE) fail with GPL-0305 with and without routability mode
pfc_port-04,working (place experiment),pfc_port,global placement + global route estimate,,,,17096,,,initial positions in the bands erased by the placer; routability mode inflated cells by 80%
sulmona_pfc-01,af3f189,sulmona_pfc,placement (7_dpl) with provisional partition views,36.2,0.0,,,,6305.3,first top placement; partition views made from its RTL ports and pin plan
sulmona_pfc-02,af3f189,sulmona_pfc,placement (7_dpl) with placed partition views,-690.8,-722.0,,,,6297.5,3 endpoints fail through the placed partition's Liberty view; core 1768.66 x 324.00 um
pfc_port-05,working (place experiment),pfc_port,global placement + global route estimate,,,,87035,,,unit registers anchored in their bands: bus registers alone 24493; with the south and north units 87035 (north band overfull); anchoring from initial positions diverged (GPL-0305)
pfc_port-06,working (place experiment),pfc_port,global placement + global route estimate,,,,19791,,,first placement's settings with held channel nets; channel buffers drawn into the south band; 12975 vertical in the south tier
pfc_port-07,working (place experiment),pfc_port,global placement + global route estimate,,,,18638,,,channel buffers held at the mouths: writer register in the middle band; south-tier vertical 3995; middle band horizontal 5373; routability mode off gave 21513
pfc_port-08,working (place experiment),pfc_port,global placement + global route estimate,,,,19731,,,held buffers plus a 60% density cap on the middle band: middle clears (397) and the south tier takes it (11970)
pfc_port-09,working (place experiment),pfc_port,global placement + global route estimate,,,,34103,,,held buffers plus the 722 port_regs flops that feed only south units held in the south band: 10334 crossings over the south tier
sulmona_pfc-03,f809669,sulmona_pfc,placement (7_dpl) with placed partition views,-340.0,-340.0,,,,6534.7,AXI outputs met with their mask beside the pins; irq still fails from the roll-up in the strip's centre
sulmona_pfc-04,635d0a4,sulmona_pfc,placement (7_dpl) with placed partition views,29.8,0.0,,,,6534.6,irq registered beside the AXI pins; worst paths are port 0's fabric beats; 47859 top cells plus 7490 taps
pfc_port-10,working (flow 8_cts),pfc_port,clock tree (8_cts),-48.1,-707.9,-2.4,,,,insertion 283/307/354 ps min/mean/max at SS; SRAM lead 24 to 67 ps; 1634 hold buffers (RVT); fast-corner hold -2.4 ps left
pfc_port-11,working (flow 9_grt stopped),pfc_port,global route (not converged),-48.1,-707.9,-2.4,9568,,,overflow after 10 rip-up rounds on the clock-tree database (congestion map); the stage ran 3 x 15 rounds in 85 min while the router dropped clock NDRs one net a time and was stopped
pfc_port-12,working (floorplan: south tier on the core edge),pfc_port,placement (7_dpl) + global route estimate,-1.9,-1.9,,5147,,7202.8,core 222.16 x 254.61 um; 18 um channels; one 66 um middle band; five-round estimate 5147 against 12957 (pfc_port-01)
pfc_port-13,working (bank mux tier first; boundary branches),pfc_port,clock tree (8_cts),-4.5,-25.9,5.8,,,,insertion 191/280/342 ps at SS; 777 boundary registers in 97 groups; SRAM lead 39 to 97 ps at SS and -16 to 39 at FF; 1829 hold buffers
pfc_port-14,working (same database as 13),pfc_port,global route (stopped on overflow),-4.5,-25.9,5.8,397,,,15 rip-up rounds; 50 rounds gave 766; nearly all overflow is the pause request pins' wires at the south edge
pfc_port-15,working (pins shared by macro width; north feed),pfc_port,global route (stopped on overflow),-34.5,-1753.4,-42.7,80,,,placement estimate 498; clock tree: 2008 hold buffers; register spread 136 ps; fast hold -42.7 ps at one scan input
sulmona_pfc-05,working (top trunk; partition views from the partition clock tree),sulmona_pfc,clock tree (8_cts); global route repair crashed (GRT-0229),-145.0,-2331.8,-465.2,0,,,core_clk insertion 605/617/649 ps at SS (limit 595); 1928 hold buffers; views from the partition before its pin move
bench-02,8970662,sulmona_pfc,CI from a fresh clone,,,,,,,8 of 8 steps in about 56 min; mutants 28/30 and 17/20 control; coverage 100% lines and branches; rx 108.84 tx 108.83 Gb/s
pfc_port-16,173df4c,pfc_port,global route; repair stopped (GRT-0232),-89.8,,-265.7,0,,,zero overflow after 19 rounds with the south margin; hold -266 ps at global route from a 369 um clock net across the north tier; incremental route after 1180 hold buffers failed
sulmona_pfc-06,b8f0aed + f3e6559,sulmona_pfc,detailed route + final (extracted),-291.9,-129620.7,-214.7,0,0,,zero overflow; 0 router and antenna violations; worst paths are one-cycle wires across the strip (register pipe fan-out and reset stage 2 to port 7); core_clk insertion 611 ps mean at the tree (SS estimate)
pfc_port-17,3f066c8,pfc_port,detailed route + final extraction,-470.0,-256483.9,-211.7,0,4,,tree at the normal-spacing estimate with long clock nets repeated; hold at global route -148.7 before repair (was -265.7); worst setup from an unrepaired INVx1 on a net rerouted after repair
pfc_port-17-signoff,8428389 (flow of 3f066c8),pfc_port,full signoff run,-470.0,,-173.6,,,,SIGNOFF FAIL: netlist name clash stops gatesim/equiv/rtl/structure/crossings/power/ir; 4 router misses and 1 LVS short at macro pins; slack; port skew 227 ps; scan_en unbuffered (slew); mutants 24 of 30; drc and the floorplan checks pass
checks-01,8428389,both,own checks on the routed levels,-465.4,,-208.8,,,,flat timing ran and failed (partial parasitics from a netlist name clash; setup -465 SS; hold -209 FF); scan flush stopped on the same clash; SLVT 8.4%/21.2% top; reset four-state check passes
sulmona_pfc-06-signoff,8428389 (flow of f3e6559),sulmona_pfc,full signoff run (SIGNOFF FAIL),-291.9,,-76.9,,,,netlist name clash stops the netlist checks; slack; clock slew 307 ps; scan_en unbuffered; macros LEF differs from the views the top was built on; mutants pass; drc (1241 of 6204 windows) lvs routing antenna placement grid pass
sulmona_pfc-07,0e20132,sulmona_pfc,global route (stopped in hold repair),-305.8,-8806.7,-354.5,,,,relays along the strip (C14): setup +0.6 ps at the tree on placement parasitics (was -170); at global route the fabric beats of ports 0 and 7 miss by 306 ps and hold misses inside the scheduler group; stopped after 2 h of hold repair
pfc_port-18,9f72240,pfc_port,detailed route + final extraction (ECO stage stopped in its detailed route),-297.9,-24932.7,-215.3,0,1,,scan_en tree and port buffers; tree leads -25 to +41 ps and 1522 hold buffers at the estimate; routed tree detours across the north tier (C15); ECO repaired to -67/-62 ps on the estimate but its detailed route counted 1.6 million violations and was stopped
checks-02,9830a74,both,scan flush and four-state check on the newest netlists,,,,,,,scan flush passes on the partition (4 chains) and the top (36 chains); four-state netlist check fails: 6 AXI outputs unknown 4 cycles after the first reset since 36e97a9
checks-03,0eb6bd7,both,bench mutants coverage four-state and scan checks,,,,,,,bench 14/14 both levels; top mutants 28/30 and 17/20; coverage 100%; four-state check passes on the RTL and on both netlists (C17 closed); scan flush passes (4 and 36 chains)
pfc_port-19,0eb6bd7 (flow: first per-band trees; working state),pfc_port,global route (stopped on 7 overflows after repair),-456.5,-71185.0,-248.1,7,,,one tree per band; the clock's tier crossing under the pin routed round a north-tier macro on M2/M3 (280 ps late); middle band 280 ps behind the north band's boundary groups
pfc_port-20,a0db629 + 7acebab,pfc_port,detailed route + final extraction,-521.1,-453445.0,-175.7,0,5,,per-band trees and the clock's tier crossing in a bank channel: routed boundary groups -66 to +31 ps (was -197 to +112); SRAM clock branch routed 230 ps late at the macros (C20); repair at global route does not converge (-193 before; -210 after)
sulmona_pfc-08,a0db629 (RTL 0eb6bd7),sulmona_pfc,clock tree (8_cts),-26.5,-146.5,-705.6,,,,frozen RTL on the clocked views of pfc_port-20: core_clk insertion 619 ps mean at the estimate (over 595); hold misses are core-to-control and scan-in paths left out of the flow's repair
sulmona_pfc-09,29c598b + 285468c (RTL 0eb6bd7),sulmona_pfc,detailed route + final extraction,-248.9,-45153.9,-535.1,0,0,,trunk levels on rows of their own with repeaters and a double-width rule: the router kept the rule on every trunk net (C18); extracted core_clk insertion 739 ps mean (C21); fabric outputs of the outer partitions -249 ps (C22); hold figure is a core-to-control path timed with both corners loaded
checks-04,285468c,both,scan flush four-state and SLVT on the routed top,,,,,,,scan flush passes on the routed top with the partition's legalized netlist (36 chains; 62714 flops); four-state check passes on both netlists; SLVT top 21.2% and partition 7.7% of logic cells
pfc_port-21,2c6da23 + 3c9fbfd + 285468c (RTL 0eb6bd7),pfc_port,detailed route + final extraction,-649.3,-248130.9,-75.5,0,13,,SRAM clock buffers beside the pins: leads 30 to 116 ps at the tree stage (C20) and hold at fast -75.5 ps (was -175.7); setup worse: launch clocks ~125 ps late at global route and long nets; V4 blockage left 13 router violations at macro pins
pfc_port-22,ff57fac + 533a50e (RTL 0eb6bd7),pfc_port,detailed route + final extraction,-121.1,-16865.0,-6.5,0,1,,"capacitance estimate calibrated (occupancy 0.8), wires over 150 um buffered, resistance-aware global route (no repair after it: GRT-0183 in the repair): setup -649.3 -> -121.1 ps, hold at fast -6.5 ps; one router marker; tree insertion 410 ps at its estimate with 17 region feed stages (C24)"
checks-05,ff57fac,pfc_port,bad-input cases of the netlist checks,,,,,,,"make check-cases on the legalized database of pfc_port-22: the four-state patch, two broken scan chains, SLVT everywhere and a grown netlist each fail with the expected message"
sulmona_pfc-10,533a50e (RTL 0eb6bd7),sulmona_pfc,detailed route + final extraction,-259.8,-13140.3,-353.3,0,0,,"one pass on the final views of pfc_port-22: triple-width trunk of six stages kept through global route; resistance-aware route; hold stages at each corner alone; extracted worst path a scan input whose FF hold fix broke its SS setup (C25); fabric outputs -150 ps (C22); top registers 843 ps (C21); hold figure counts core-to-control paths with both corners loaded"
checks-06,533a50e,both,own checks on the routed levels,,,,,,,"scan flush, four-state, SLVT and utilization pass on pfc_port-22 and sulmona_pfc-10; flat clock check fails (core_clk 953 ps, skew 201 ps; ctrl_clk 928 ps); correlation totals +0.6% and -1.8% after the calibration but per-layer and path errors fail; margin fails on 88 and 280 endpoints; flat timing fails (func/ss setup -174.6 ps on fabric beats, shift hold -463.3 ps on bridge paths)"
p384-synth,2581433 (RTL 0eb6bd7; CELLS = 384 in a copy),pfc_port,synthesis (1_synth),,,,,,6645.3,"CELLS = 384: 54662 standard cells (43173 without buffers, inverters and ties) against 54386 (43095) at 512; 7127 flops at both depths; cell area 6645.3 against 6610.8 um2; an unchanged copy synthesized alongside gave the 512 count again"
pfc_port-22-eco,533a50e,pfc_port,ECO repair on the extraction; detailed route stopped,-59.4,-4840.5,6.0,,2833,,"repair against the extraction from -121.1 ps (estimate for the new nets missing, EST-0027); full re-route at 2,833 markers after 8 iterations and 70 minutes at 10 threads, stopped; no database"
bench-03,9110c15 (RTL f053ae1),sulmona_pfc,testbench with mutants and coverage,,,,,,,"fabric slice: all 11 runs pass, 108.84 and 108.82 Gb/s, pause latency 6 cycles; mutants 28/30 and 18/20; coverage complete; new case fabric_stall_occupancy fails on the RTL before the slice"
pfc_port-23,2581433 (RTL 0eb6bd7),pfc_port,detailed route + final extraction,-169.5,-11280.4,-9.5,0,5,,"SLVT clock cells and region feeds counted once: tree insertion 281.7 ps mean, 49.9 ps spread (410.3, 104.1); global route -49.7 ps; five markers at g_bank[2].u_low read-data pins; worst path 67 ps of skew plus unresized placement buffers; view insertion 260.9 ps"
sulmona_pfc-11,8b34d1d (RTL f053ae1),sulmona_pfc,global route (stopped),-22.2,-148.6,,,,,"on pfc_port-22 final views: fabric slices, SLVT trunk held against repairs, partition clock pins 293.4 to 315.9 ps at the tree stage (329.1 to 400.6); top registers padded to 670.9 ps; stopped for pfc_port-23 views"
checks-07,d639e92,both,own routed checks on pfc_port-23 and sulmona_pfc-12,,,,,,,"flat clock core_clk 765.7 ps, skew 117.8 ps, ctrl_clk 778.4 ps: fails; flat timing func/ss setup -168.0 ps, ff hold -20.7 ps, shift hold -456.6 ps: fails; correlation totals +0.2% and -3.5%, per layer and path errors fail; margin 237 and 5 endpoints: fails"
sulmona_pfc-12,8f182fc (RTL f053ae1),sulmona_pfc,detailed route + final extraction,-11.2,-35.2,-17.4,0,0,,"on pfc_port-23 final views with fabric slices, SLVT trunk held, filled M8/M9: tree-stage pins 293.2 to 315.7 ps; global route -4.4 ps; 0 router markers; extracted one corner a session: setup -11.2 ps at SS, hold -17.4 ps at FF on input ports; top registers 670 ps mean at SS"
pfc_port-24,ab94e32 (RTL 0eb6bd7; ECO tries to 39205b4),pfc_port,detailed route + final extraction; ECO stopped,-167.4,-11411.2,-7.6,0,2,,"read-bank select registers on a clock branch of their own: their lag at extraction 67 -> 23 ps, worst path now unresized placement buffers; M2 adjustment 0.48 overflowed (reverted); two markers at g_bank[2].u_low; ECO repair -167.4 -> -48.8 ps estimated, its route stopped at 3,385 markers after seven passes once the extraction ran in a session of its own (before: 2.48 million from dropped router patches)"
pfc_port-25,0a73606 (RTL 0eb6bd7),pfc_port,ECO on pfc_port-24's routed database + final extraction (not used),-2540.3,-200901.6,-4.5,0,2,,"route resumed in a fresh session after DRT-1231 and incremental global route with -allow_congestion: 20,946 -> 2 markers in 53 min; repair -167.4 -> -48.8 ps estimated, but the new channel nets detoured among fixed wires (net7059 560 um for 10 um; 356 nets over 2 HPWL + 20 um against 214); extraction -2540.3 ps SS"
sulmona_pfc-13,34a3365 + 6c8d6a3 ECO (RTL f053ae1),sulmona_pfc,detailed route + fast-corner ECO + final extraction + sign-off,-38.3,-484.1,3.5,0,0,,"on pfc_port-24 final views: global route -35.0 ps; 10_drt 0 markers (3,914 s, 7 threads); first top ECO at FF: 102 hold buffers, 312 nets routed among kept wires, 0 markers; sign-off OPEN 26 passed: setup -39.9 ps on pause-ready inputs (C21), hold -1.6 ps FF on one scan path, clock slew 63.9 ps TT on 2 leaves, 271 slew pins, IR 0.56%; slow-corner ECO stopped in its route"
sulmona_pfc-14,edcd2e8 (ECO of sulmona_pfc-13; RTL f053ae1),sulmona_pfc,slow-corner ECO on sulmona_pfc-13 + final extraction + partial sign-off,-38.2,-261.8,2.8,0,0,,"on pfc_port-24 views: 10_eco_slow 2,456 s on 7 threads, 34 nets, 0 markers; signoff --only slack,clocks,electrical: setup -39.9 ps (8 endpoints), hold -1.6 ps FF, 178 slew pins SS (271), clock slew 63.9 ps TT on 2 pins; repair_design blind to routed slew degradation; six leaf repeaters misnamed"
pfc_port-26,64d5de1 (RTL 0eb6bd7; stages to 8_cts from pfc_port-24),pfc_port,global route + repair on its estimate; detailed route cut off,-48.4,-2792.5,0.2,,,,"9_repair in a stage of its own from the route's SPEF: 42 nets split and 23 drivers sized for routed slew, 111 hold buffers; second route -48.4 ps SS, +0.2 ps hold FF, 205 slew pins (244 before); worst setup fab_tx_ready into the fab_tx_data enables; detailed route cut off by a machine shutdown in its first iteration"
ci-01,54859dc + lanes,both,landing checks timed in parts,,,,,,,"top mutants 1,788 s alone at -j 6 (2,875 s in CI at -j 7); each bench build about 600 s, mostly one compile of the testbench; flow through 7_dpl 1,269 s at 2 threads; coverage 672 s and benches 640 s at -j 2; whole CI in lanes not timed, about 30 min expected"
bench-04,1cd7540 (RTL f053ae1),both,testbench build with bench coverage and mutants at -j 1,,,,,,,"test sequence's waiting tasks out of line (no_inline_task): C++ compile 1,195 -> 90 s, top bench 1,232 -> 122 s, partition bench 133 s, coverage 141 s (1,535/1,535 lines, 595/595 branches); bench lines unchanged (108.84 and 108.82 Gb/s, pause 6 cycles); mutants 28/30 and 17/20 in 5,407 s, 104 unproved where ci-01 proved it equivalent; old testbench on the same mutants gives every verdict the same"
pfc_port-27,cdc517e (RTL 0eb6bd7),pfc_port,detailed route + final extraction,-118.8,-11874.3,-2.7,0,9,,"rebuilt from synthesis: fab_tx_ready budget 800 ps, repair stage with setup and hold only and the changed nets routed incrementally; global route -17.8 ps (TNS -35.8), repaired -17.8 ps with hold met at FF on the route's estimate; first try with slew repairs stopped at 1,346 markers after 12 passes at the channel mouths; extraction -118.8 ps at SS through a placement repeater's 63.8 fF net beside the channel mouths, 401 slew pins, 9 markers at macro read-data pins"
ci-02,3ce42a5,both,CI from a fresh clone,,,,,,,"13 of 13 steps passed in 1,429 s with the top's flow on 6 threads beside it; flow lane 1,417 s on 2 threads and mutants 1,107 s on 7 set the length; bench, coverage and partition lanes under 6 minutes after the bench build fix"
sulmona_pfc-15,cdc517e (RTL f053ae1),sulmona_pfc,detailed route,-18.4,-122.1,6.0,0,0,,"on pfc_port-27 final views: top registers 552.2 ps mean against the partitions' 555.6 ps at the tree stage; global route -19.0 ps; hold +6.0 ps at fast after 37 buffers; three clock_tap_1 leaves at 71.6 to 79.2 ps of clock slew on the tree estimate; detailed route 0 violations in 2,327 s on 9 threads; not extracted"
bench-05,107948d,both,"RTL bench, coverage, mutants",,,,,,,"five defects at the pins (C26 to C30): twelfth run with one test each, failing before the changes; 15 of 15 bench items, rx 108.84 and tx 108.81 Gb/s, pause latency 6; coverage passes on both levels; mutants 26 of 30 and 14 of 20 control after credit_write covered every port and priority (25 of 30 before); check-gapless-skew fails as listed"
pfc_port-28,e9d31f6 (RTL 3a07533),pfc_port,detailed route + extraction,-100.1,-1522.5,-2.4,0,14,,"RTL of the five changes, 58,043 cells; global route -9.4 ps, repaired +16.1 ps with hold met on the estimate after the repair stopped once on GRT-0703 (now no buffer removal); first detailed route stopped by the two-hour limit in pass 53, second ended after 30 passes with 14 markers at macro pin edges; extraction -100.1 ps at SS on 140 endpoints, 616 slew pins; the Vt stage crashed on its first swap (signal 11 in the global router's callback)"
sulmona_pfc-16,e9d31f6 (RTL 3a07533),sulmona_pfc,hold stages (9_hold_slow),18.0,0.0,6.0,0,,,"on pfc_port-28 final views: top registers 548.9 ps mean against the partitions' 556.3 ps at the tree stage; global route +18.0 ps (-19.0 in sulmona_pfc-15); 36 hold buffers at fast to +6.0 ps, +21.2 ps at slow; detailed route, extraction, ECOs and sign-off not reached in the session"
