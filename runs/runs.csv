run,commit,level,stage,WNS,TNS,hold,overflow,DRC,area,utilization,notes
core-place-1,c87197d,ldpc_core,place,0.890,0.000,-0.700,,,637638,52.7,"first full-size placement; ideal clocks; hold before repair (fast -0.291); 6545 flops; 31821 cells, 31592 without ties; die 1640 x 2056.32 um"
top-place-1,e2c71bc,seashore_ldpc,place,0.547,0.000,-0.652,,,312126,72.0,"first full-size placement on the core abstract (estimate); functional view, ideal clocks; flow view with test_mode free -15.131; hold into the staging SRAMs before repair (fast -0.277); 4263 registers; 15747 cells, 15505 without ties; die 4604.32 x 4605.76 um"
top-place-2,ca53baf,seashore_ldpc,place,1.757,0.000,-0.655,,,313242,71.9,"placement in the functional view (test_mode and scan_en held); core abstract (estimate); ideal clocks; view with test pins free -17.075; hold into the staging SRAMs before repair (fast -0.279); 4263 registers; 16054 cells, 15808 without ties; die 4608.16 x 4609.54 um"
core-grid-1,39edda7,ldpc_core,place,0.929,0.000,-0.701,,,634185,52.7,"TopMetal1 pitch 75.6 to 37.8 um; static drop at typical with estimated activity (43.4 mW) VDD 0.29 to 0.15%, VSS 0.49 to 0.13%; hold before repair (fast -0.291); 6546 flops; 31538 cells, 31309 without ties"
top-synth-test-pins,c89e71e,seashore_ldpc,synth,-0.550,-6.479,,,,,,"synthesis with the test pins free as the layout flow reads them; before the constraint fix -14.944 (test_mode to the cores' reset pins); 13809 cells, 4299 registers"
own-checks-1,3ea7949,seashore_ldpc,cts,1.702,0.000,-0.332,,,,,"own checks on the layouts in progress (core routed, top after its tree), built from flow scripts not yet committed; flat timing with the routed core's parasitics (one RC for both corners) and none at the top; shift hold -1.248 at the TAP inputs; scan_out unknown after reset (tail flops); current and drop from an own analysis at estimated activity (estimate)"
top-route-1,60f96d3,seashore_ldpc,route,3.040,0.000,0.086,917,0,414013,72.4,"routed on the routed core's views; scan swap and ten chains (3302 and 972 flops at the top, 3275 through each core chain); repair in func and shift modes; staging SRAM clocks 0.78 ns early at slow; WNS and hold from the sign-off slack run, which with electrical passes but for the pending rows (setup 2.848 in shift at slow); overflow is the global router's total congestion; GDS with the four cores merged; DRC, LVS and the strict antenna deck not run; 19235 cells, 19002 without ties"
core-route-1,a3a7e7e,ldpc_core,signoff,1.624,0.000,0.053,0,0,665311,53.7,"clock tree at fanout 8, skew bound 0.25 ns, no root distance (latency 1.51 ns, skew 0.146 ns at sign-off); SRAM clocks 0.73 to 0.84 ns early at slow; hold repaired at slow and fast with 0.1 ns margin; 33646 cells, 33417 without ties; whole sign-off on b64195e: setup +1.767, hold +0.075, DRC 11 markers (NBL.c, NBL.d, NW.b1 in the 1 um SRAM gaps), then 5 um gaps and a recheck with 0 DRC markers, setup +1.657, hold +0.065; mutants and record open"
top-signoff-1,a61f66a,seashore_ldpc,signoff,2.909,0.000,0.069,,,416693,,"whole sign-off run on the top rebuilt on the core views of a3a7e7e with 10% capacitance margin; all checks pass but capacitance (2 pins), 17 unlisted scan hops, rtl pairing of clock-gated registers, lvs of the core macro, levels and record; DRC stopped (memory), not judged; 19353 placed cells; die 4604.32 x 4605.76 um"
top-route-2,9d229a6,seashore_ldpc,route,3.013,0.000,0.040,,0,,,"top rebuilt with 25% of each capacitance limit kept in hand; sign-off slack and electrical 28 of 28 (no whole run); the equivalence checker proves its synthesis equal to the RTL"
core-signoff-2,a3a7e7e,ldpc_core,signoff,1.657,0.000,0.065,0,0,665311,53.7,"whole sign-off with --record on the layout of a3a7e7e (core inputs unchanged since): SIGNOFF PASS, 28 checks; drop 0.027% VDD; 46.72 mW; 33646 placed cells; a run before it on the same layout passed the same checks but failed record on a stale pending row"
own-checks-3,dee1e87,seashore_ldpc,signoff,1.635,0.000,0.007,,,,,"own checks on the top of top-signoff-2 and the core of core-signoff-2: flat timing, reset outputs, scan shift (10 top chains, 2 core chains), current density and drop (0.937% VDD over both levels at 1.25x), TM2.bR, clock slew (no limit set), floorplan: all pass; WNS and hold are the flat figures"
top-signoff-2,9203a19,seashore_ldpc,signoff,3.028,0.000,0.051,,2,,,"whole sign-off with --record on the top of dee1e87 (40 um TopMetal2 rings) after core-signoff-2: every check that finished passed but DRC, where Slt.c.TM2 flags both rings (2 markers); decks extra0 and extra4 had run over 2 h at landing, so DRC, levels and record have no verdict; WNS and hold from the slack run top_check on the same layout; 19597 instances other than fill"
top-ring-1,29129b3,seashore_ldpc,route,3.043,0.000,0.022,,,,,"top rebuilt with 30 um TopMetal2 rings and the IR feed points at their centres; signoff --only slack, electrical, grid, ir, routing, antenna all pass; drop 0.78% VDD and 0.60% VSS at the workload with the cores' power; its DRC (--only drc) was started and had not finished at landing"
top-hold-1,b58d8e9,seashore_ldpc,route,3.043,0.000,0.098,,,,,"hold repair on the routed top with extraction (541 buffers, 133 endpoints): sign-off hold at fast from +0.022 to +0.098 ns; signoff --only slack, electrical, placement, antenna, grid, routing pass (run top_eco); trials with larger margins before routing gave +0.112 (3,244 more cells, one capacitance miss), +0.038 and +0.030 ns"
core-signoff-3,712f84d,ldpc_core,signoff,1.657,0.000,0.065,0,0,665311,53.7,"whole sign-off with --record on the core of core-signoff-2, power read over the peak window (48.4 to 1,247.2 us): SIGNOFF PASS, 29 checks; 47.00 mW (46.72 over the whole run); drop 0.027% VDD"
own-checks-4,e82e76f,seashore_ldpc,signoff,1.635,0.000,0.050,,,,,"own checks on the core of core-signoff-3 and the top of top-signoff-3: flat timing, reset outputs, scan shift (10 top chains, 2 core chains), current density and drop at 1.25x peak (1.011% VDD, 0.766% VSS over both levels; worst density 20.0%), TM2.bR, clock slew (no limit set), floorplan: all pass; WNS and hold are the flat figures"
top-signoff-3,e82e76f,seashore_ldpc,signoff,3.043,0.000,0.098,,0,422107,,"whole sign-off with --record of the top (30 um rings, hold repaired after routing, wide fill, peak window): SIGNOFF PASS, 30 checks; DRC with the extra rules 0 markers in 57 min; drop 0.782% VDD; 198.3 mW with the cores at 46.72 mW; 19,969 instances other than fill"
release-1,78327ac,seashore_ldpc,signoff,3.043,0.000,0.098,,0,,,"signoff run --release at both levels on the layouts of core-signoff-3 and top-signoff-3: SIGNOFF PASS ldpc_core (30 checks) and seashore_ldpc (31 checks); the release leaves out the extra DRC rules over 10,000 cells; core mutants 29 of 30 with the bench of 8ff8593"
signoff-clean-1,78327ac,seashore_ldpc,signoff,3.043,0.000,0.098,,0,422107,,"make signoff from a clean checkout: core SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks, DRC with the extra rules in 49 min), own checks 8 of 8, in 2 h 21 min; both final DEFs equal to those of core-signoff-3 and top-signoff-3; drop 1.017% VDD over both levels at 1.25x; 199.4 mW"
handoff-1,78327ac,seashore_ldpc,handoff,,,,,,,,"make handoff on the signed-off layouts, and again in the clean checkout of signoff-clean-1: every view written and read back; Liberty within 6.0 ps of the routed block (slow), 2.0 (typical), 1.7 (fast); keep-out free below TopMetal2 in the LEF; ten broken views each caught"
outline-1,7e2a39e,ldpc_core,place,0.937,0.000,-0.713,1,,632327,52.7,"release 1.1 core 1725.44 x 1950.48 um at placement: u_msg read +0.937 (1.0 +0.949), posterior read +2.101 (+2.283), load channel +4.464 (+4.204); global route 1 track over, tightest 92%; after routing the new routed-layout hold repair took hold from +0.083 to +0.122 ns with 1466 buffers"
outline-1,7e2a39e,seashore_ldpc,grt,,,,2838,,,,"release 1.1 top with a 75-row band (283.50 um, 72 um under the staging SRAMs): global route ended 2838 tracks over (1.0: 293), tightest 119% under the staging SRAMs; rejected"
outline-1,5512bf9,seashore_ldpc,route,2.434,0.000,0.101,44,0,,,"release 1.1 top with the band floored at the staging SRAMs plus a 90 um channel (80 rows, 302.40 um): global route 44 tracks over, tightest 97%; router 0 violations; routed hold repair +0.0705 to +0.1008 ns with 431 buffers; die 4415.20 x 4405.42 um"
core-signoff-4,685cd4f,ldpc_core,signoff,1.578,0.000,0.116,,0,678117,54.1,"whole sign-off with --record of the release 1.1 core: SIGNOFF PASS, 29 checks; 54 min; 47.03 mW; drop 0.025% VDD; 35253 placed cells; die 3365436 um2; hold at fast +0.065 -> +0.116 ns with the routed-layout repair"
own-checks-5,db93a21,seashore_ldpc,signoff,1.578,0.000,0.100,,,,,"own checks on the core of core-signoff-4 and the top of top-signoff-4: first pass failed flat timing (shift fast -0.038 ns, the kit's Liberty revision 0.1.4 against the platform's 0.1.3 that the flow and sign-off read) and the floorplan utilization (54.1% routed against 52 +/- 2); after the checks read the platform's Liberty and the floorplan DEF, all eight pass; drop at 1.25x 1.127% VDD, 0.857% VSS over both levels; worst density 21.2%; WNS and hold are the flat figures"
top-signoff-4,685cd4f,seashore_ldpc,signoff,2.834,0.000,0.099,,0,423093,,"whole sign-off with --record of the release 1.1 top (4415.20 x 4405.42 um, keep-out 764.16 x 1528 um): SIGNOFF PASS, 30 checks; 65 min, DRC with the extra rules 0 markers in 40 min; die-area goal 19,450,810 <= 19,500,000 um2; drop 0.876% VDD at u_core3; 199.6 mW; 20,072 placed cells"
signoff-clean-2,083518a,seashore_ldpc,signoff,2.834,0.000,0.099,,0,423093,,"make signoff SIGNOFF_THREADS=14 from a clean checkout of release 1.1: core SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks, DRC with the extra rules in 45 min), own checks 8 of 8, in 2 h 16 min; both final DEFs equal to those of core-signoff-4 and top-signoff-4; record passed at both levels; die 19,450,810 um2 within the 19,500,000 goal"
handoff-2,083518a,seashore_ldpc,handoff,,,,,,,,"make handoff in the clean checkout of signoff-clean-2: every view written and read back; Liberty within 5.4 ps (slow), 2.4 (typical), 1.8 (fast); the broken-view test caught 8 of 9 with its 1.0 keep-out coordinates and 9 of 9 with the generator of faa4d9a"
release-2,083518a,seashore_ldpc,signoff,2.834,0.000,0.099,,0,,,"signoff run --release at both levels on the release 1.1 layouts: SIGNOFF PASS ldpc_core (30 checks, 33 min) and seashore_ldpc (31 checks, 35 min); the release leaves out the extra DRC rules over 10,000 cells"
liberty-0.1.4-1,331df05,seashore_ldpc,signoff,3.050,0.000,-0.039,,,,,"release 1.1 layouts timed on the kit's standard-cell Liberty 0.1.4 (sign-off timing at both levels, flat on both revisions, slow/typ/fast): top hold in shift at fast -0.039 ns at 15 u_output_fifo.rd_data endpoints (TNS -0.369; flat -0.038), core +0.095 ns; cause: 0.1.4's input capacitance ranges, early low end on the launch clock and data, late high end on the capture clock (delay tables unchanged); with the ranges removed, flat equals 0.1.3"
eco-1,19d17bd,seashore_ldpc,final,2.860,0.000,0.104,,,,,"release 1.2 hold ECO on the routed 1.1 databases, repaired on the kit's Liberty 0.1.4 to 0.1 ns at the flow's extraction: core unchanged (+0.108 flow, +0.095 sign-off), top +1,440 hold buffers and one diode (-0.038 to +0.101 flow; sign-off +0.104 on 0.1.4, +0.110 on 0.1.3); no start cell moved; 378 untouched nets rewired (22 clock), clock arrivals within -0.75/+5.62 ps; a delay-cell-only trial gave 1,220 cells and was not adopted"
core-eco-signoff-1,3215232,ldpc_core,signoff,1.557,0.000,0.095,,0,678117,54.1,"whole sign-off with --record of the release 1.2 core on the kit's Liberty 0.1.4: SIGNOFF PASS, 30 checks; 59 min; frozen 6 of 6 against the 1.1 final DEF (0 cells added, moved or resized, 0 nets rerouted); 47.29 mW; drop 0.026% VDD; on 0.1.3 the same layout gives +1.578 / +0.116 ns (--only timing, 8 passed)"
eco-013-1,43923c4,seashore_ldpc,signoff,2.831,0.000,0.110,,,,,"release 1.2 ECO layouts timed on the platform's Liberty 0.1.3 (--only timing, 8 checks passing at each level): core +1.578 / +0.116 ns as 1.1, top +2.831 / +0.110 ns (1.1: +2.834 / +0.099)"
top-eco-signoff-1,3215232,seashore_ldpc,signoff,2.860,0.000,0.104,,0,434530,,"whole sign-off with --record of the release 1.2 top on the kit's Liberty 0.1.4: SIGNOFF PASS, 31 checks; 72 min, DRC with the extra rules 0 markers (ended at 72 min); frozen 6 of 6 against the 1.1 final DEF (1,440 cells added, 0 moved or resized, 3,016 nets rerouted); 200.7 mW; drop 0.881% VDD at u_core3; 21,513 placed cells; the core's run folder was emptied at 22:00 by an accidental run, after this run had read its verdict"
own-checks-6,0dd994a,seashore_ldpc,signoff,1.557,0.000,0.058,,,,,"own checks on the release 1.2 layouts (core of core-eco-signoff-1, top of top-eco-signoff-1): all eight pass; flat timing on 0.1.4 setup +1.557 / hold +0.058 ns (shift, output hold of out_data[33]) and on 0.1.3 +1.578 / +0.110 ns; drop at 1.25x 1.134% VDD, 0.863% VSS over both levels; worst density 21.3%"
signoff-clean-3,1579aed,seashore_ldpc,signoff,2.860,0.000,0.104,,0,434530,,"make signoff SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release from a clean checkout of release 1.2: 1.1 rebuilt (final DEFs equal to signoff-clean-2's), both ECOs applied and checked, core SIGNOFF PASS (31 checks, --release) and top SIGNOFF PASS (32, --release) on 0.1.4 with the frozen tables and record, 0.1.3 timing 8 of 8 at both levels, own checks 8 of 8, in 1 h 31 min; ECO DEFs equal to those of the whole runs"
handoff-3,1579aed,seashore_ldpc,handoff,,,,,,,,"make handoff in the clean checkout of signoff-clean-3: every view written on the kit's Liberty 0.1.4 (libraries.txt) and read back, the abstract also with the kit's technology LEF; Liberty within 5.4/2.4/1.9 ps; the broken-view test caught 9 of 9"
outline-13-1,79ebca3,ldpc_core,signoff,0.357,0.000,0.103,3,0,,52.0,"release 1.3 layout A at 10.0 ns on the kit's 0.1.4 Liberty and LEF, every SRAM lead 0.8 ns: sign-off --only slack,electrical passing; placed -0.371 ns (u_msg read, ideal clocks, before the leads); starting utilization 52.04% in the fixed 1.1 die"
outline-13-1,f47dc1a,ldpc_core,signoff,0.469,0.000,0.101,3,0,,52.0,"layout B: the plan's SRAM leads (u_msg 0.944 ns reached); --only slack,electrical passing; on 0.1.3 +0.497 / +0.117 ns"
outline-13-1,f47dc1a,seashore_ldpc,signoff,2.347,0.000,0.097,185,0,,,"layout B top: --only slack,electrical passing; global route 185 tracks over the adjusted capacity on 183 edges (Metal5 and Metal3, all with free tracks)"
outline-13-1,c6dee66,seashore_ldpc,signoff,2.733,0.000,0.087,8,0,,,"layout C top: Metal3 and Metal5 at 20% in global route, overflow 8 tracks; --only slack,electrical passing; on 0.1.3 +2.878 / +0.111 ns"
core-signoff-13-1,a17d5c1,ldpc_core,signoff,0.469,0.000,0.101,3,0,681897,52.0,"whole sign-off with --record of the release 1.3 core at 10.0 ns on 0.1.4: SIGNOFF PASS, 29 checks, 61 min (DRC with the extra rules 0 markers); 54.45 mW; drop 0.025%; 34,992 placed cells; goals period 10.0 ns and die 3,365,436 um2"
own-checks-13-1,0a7c34a,seashore_ldpc,signoff,0.468,0.000,0.091,,,,,"own checks on the 1.3 layouts of core-signoff-13-1 and top-signoff-13-1: all eight pass; flat +0.468 / +0.091 ns on 0.1.4 and +0.497 / +0.111 ns on 0.1.3; drop at 1.25x 1.297% VDD, 0.990% VSS; density 22.1%"
top-signoff-13-1,0a7c34a,seashore_ldpc,signoff,2.733,0.000,0.087,8,0,,,"whole sign-off with --record of the release 1.3 top at 10.0 ns on 0.1.4: SIGNOFF PASS, 30 checks, 63 min (DRC with the extra rules 0 markers, 63 min); goals period 10.0 ns, throughput 116.0 Mb/s at 100 MHz (at least 111.7), die 19,450,810 um2; 230.5 mW; drop 1.013% VDD at u_core3; 21,084 placed cells"
signoff-clean-13,bc4b523,seashore_ldpc,signoff,2.733,0.000,0.087,8,0,,,"make signoff SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release from a clean checkout of release 1.3: both levels built from the RTL at 10.0 ns on 0.1.4 (synthesized netlists and final DEFs equal to those of the whole runs), core SIGNOFF PASS (30 checks, --release, record 28 of 28) and top SIGNOFF PASS (31, --release, record 32 of 32), 0.1.3 timing 8 of 8 at both levels (core +0.497 / +0.117, top +2.878 / +0.111 ns), own checks 8 of 8, in 1 h 28 min; core +0.469 / +0.101 ns"
handoff-13,bc4b523,seashore_ldpc,handoff,,,,,,,,"make handoff in the clean checkout of signoff-clean-13: every view written on the kit's Liberty 0.1.4 at core_clk 10.0 ns and read back, the abstract also with the platform's technology LEF; Liberty within 4.7/2.2/1.8 ps; the broken-view test caught every broken view"
eco-14-1,2144281,ldpc_core,eco,0.452,0.000,0.104,,0,691666,54.5,"release 1.4 offset ECO on the routed 1.3 core (five trials); 320 registers patched, 34 new; 2,357 cells added, 1,383 removed, none moved; 3,005 nets rewired, 410 untouched moved; clocks moved -1.6 to +37.3 ps (fresh extraction, 0.1.4)"
eco-14-1,17266a8,seashore_ldpc,eco,1.040,0.000,0.111,,0,,,"release 1.4 offset ECO on the routed 1.3 top (six trials); 36 registers patched (18 by name), 14 new; 924 cells added, 150 removed, none moved; 1,352 nets rewired, 292 untouched moved; clocks moved 0 to +31.0 ps (fresh extraction, 0.1.4)"
core-signoff-14-1,b5f6e71,ldpc_core,signoff,0.443,0.000,0.101,,0,691666,54.5,"whole sign-off with --record of the 1.4 core ECO on 0.1.4: SIGNOFF PASS, 30 checks, 70 min (DRC with the extra rules 0 markers); frozen with 41 clock-tree cells and 1,383 removed cells excepted; 54.96 mW; 35,966 placed cells; 0.1.3 timing +0.503 / +0.119 ns"
top-signoff-14-1,1e17b34,seashore_ldpc,signoff,0.556,0.000,0.105,,,443652,,"the 1.4 top ECO on 0.1.4, judged in parts: two whole runs cut short (setup -0.064 ns on trial 5's layout; views rebuilt under the second), then --record runs of every check but drc, lvs and a few layout checks on the layout of record, all passing; 232.6 mW with the cores, drop 1.023% VDD; 0.1.3 timing +0.750 / +0.111 ns; the kit's extra DRC rules not run on the 1.4 top"
signoff-clean-14,5c3b3d9,seashore_ldpc,signoff,0.556,0.000,0.105,,0,,,"make signoff SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release from a clean checkout of release 1.4: 1.3 rebuilt byte for byte, both ECOs rebuilt byte for byte as eco-14-1, core SIGNOFF PASS (31 checks, --release, record 28 of 28) and top SIGNOFF PASS (32, --release, record 32 of 32, frozen and levels included), 0.1.3 timing 8 of 8 at both levels (core +0.503 / +0.119, top +0.750 / +0.111 ns), own checks 8 of 8, in 1 h 22 min; core +0.443 / +0.101 ns; drop 1.309% / 0.999% at 1.25x"
handoff-14,5c3b3d9,seashore_ldpc,handoff,,,,,,,,"make handoff in the clean checkout of signoff-clean-14: every view of release 1.4 written from the ECO layouts on the kit's Liberty 0.1.4 at core_clk 10.0 ns and read back, also with the platform's technology LEF; Liberty within 4.7/2.2/1.8 ps; the broken-view test caught every broken view"
top-signoff-14-2,555073b,seashore_ldpc,signoff,0.556,0.000,0.105,,0,443652,,"one whole run with --record of the 1.4 top ECO on 0.1.4 (design of 5c3b3d9), the kit's extra DRC rules included: SIGNOFF PASS, 31 checks, 1 h 9 min alone on the machine; DRC 862 rules, 0 markers; largest process 11.7 GB; figures as signoff-clean-14; layouts checked against release-14.sha256"
hold-15-1,555073b,ldpc_core,final,,,,,,,,"hold padding of the 1.4 ECO core classified by endpoint (make hold-classes; func, shift and bist at slow and fast, 0.1.4): 2,278 cells, 17,774 um2; scan hops between two gated branches 1,417, SRAM inputs 750, input ports 49; 1,322 of the routed repair's 1,534 cells serve endpoints that meet 0.10 ns with all padding bypassed (placement estimate less its offset); no layout changed"
hold-15-1,555073b,seashore_ldpc,final,,,,,,,,"hold padding of the 1.4 ECO top classified by endpoint (make hold-classes, core's 0.1.4 views): 2,310 cells, 22,914 um2; scan hops 1,087, D within one tree 378, staging SRAM inputs 316, D between trees in shift 270, output ports in shift 164, input ports 85; no padding at partition pins; 918 of the routed repair's 1,118 cells serve endpoints that meet 0.10 ns bypassed; no layout changed"
core-signoff-15-1,b821620,ldpc_core,signoff,0.865,0.000,0.146,0,0,689222,54.4,"whole sign-off with --record of the 1.5 core (layout C4) on 0.1.4: SIGNOFF PASS, 29 checks, 60 min, DRC with the extra rules 0 markers (862 rules); 35,521 placed cells with 660 spares; hold padding 988 cells, 7,542 um2; clock skew 0.159 ns (target 0.110, pending); 55.01 mW"
top-signoff-15-1,2736346,seashore_ldpc,signoff,1.856,0.000,0.108,50,,442663,,"whole run with --record of the 1.5 top (M4) on 0.1.4, stopped in DRC after 2 h 6 min (back-end deck still reading the merged GDS): 26 checks passed (slack, clocks, power, ir, routing, bench, gatesim, mutants among them); lvs, drc, levels, goals and record did not report; not signed off"
fixes-16-1,cfca611,seashore_ldpc,rtl,,,,,,,,"the six 1.6 port defects: the bench with their checks, in Verilator, fails 5 of 7 runs on the 1.5 RTL (seeds 1 to 3; each failure a new check) and passes 7 of 7 on 1.6 (seeds 1 to 4); four-state simulator 7 of 7 on 1.6; the decoder unit bench fails on the 1.5 sequencer (stalls 229) and passes on 1.6"
layout-16-1 A,cfca611,ldpc_core,signoff,0.810,0.000,0.131,0,0,687082,54.3,"first 1.6 layout, clean-checkout make signoff with --record: SIGNOFF PASS, 29 checks, extra DRC rules 0 markers; own-spares failed: a repair buffer in the empty east rows 236.7 um from a cluster (36 clusters over the placed cells); not of record"
layout-16-1 A,cfca611,seashore_ldpc,signoff,1.679,0.000,0.110,71,0,441864,,"first 1.6 layout, the same run: SIGNOFF PASS, 30 checks, DRC with the extra rules done 38 min into the run, 0 markers; own checks 9 of 10 (spares failed in the core); hold padding 914 cells, 11,516 um2; not of record"
layout-16-1 B,f808081,seashore_ldpc,final,,,,,,,,"core spares over every row (44 clusters, 616 gates, 166.5 um); the top on the new core's views failed electrical: trst_n unbuffered, port buffering refused it (RSZ-0085) while the TAP reset synchronizer was dont_touch"
layout-16-1 C,f808081,seashore_ldpc,final,1.868,0.000,0.112,,,,,"synchronizer freed after the floorplan, trst_n buffered; electrical failed fanout: a clock net with 10 loads after the west capture leaves moved up the tree"
layout-16-1 D,435017d,ldpc_core,final,0.745,0.000,0.127,0,,,,"layout of record: quick sign-off (slack, electrical, clocks) passes; clock latency 1.598 ns, skew 0.111 ns; spares 44 clusters, farthest logic cell 166.5 um"
layout-16-1 D,435017d,seashore_ldpc,final,2.491,0.000,0.112,95,,,,"layout of record: capture leaves only onto nets under the fanout limit; quick sign-off passes; spares farthest logic cell 167.5 um"
hold-16-1,435017d,ldpc_core,final,,,,,,,,"hold padding of the 1.6 core of record by class: 897 cells, 7,958 um2 (39% / 45% of 1.4's); 631 cells serve endpoints that meet 0.10 ns bypassed"
hold-16-1,435017d,seashore_ldpc,final,,,,,,,,"hold padding of the 1.6 top of record: 1,512 cells, 16,110 um2 (65% / 70% of 1.4's; 1.6 A 914 / 11,516); register gate to gate and logic between such registers 304 cells, port to register 171; 913 cells serve endpoints that meet 0.10 ns bypassed"
signoff-clean-16,435017d,ldpc_core,signoff,0.745,0.000,0.127,0,0,693538,54.5,"release 1.6 from a clean checkout, make signoff with --record (1 h 42 min for both levels): SIGNOFF PASS, 29 checks, extra DRC rules 0 markers (DRC done 38 min into the run); 0.1.3 +0.779 / +0.152; clock skew 0.111 ns; 55.33 mW; spares 166.5 um; chains 2 x 3,334"
signoff-clean-16,435017d,seashore_ldpc,signoff,2.491,0.000,0.112,95,0,445840,,"the same run: SIGNOFF PASS, 30 checks, extra DRC rules 0 markers (DRC done 49 min into the run); 0.1.3 +2.572 / +0.114; flat +0.752 / +0.112 (0.1.4); block 235.4 mW; drop 1.352% / 1.021% at 1.25x; density 31.0%; own checks 10 of 10"
handoff-16,435017d,seashore_ldpc,handoff,,,,,,,,"make handoff in the clean checkout of signoff-clean-16: the read-back failed on the 812 spare gates' open outputs (no net, so no parasitics), then passed once a driver with no net counts as unannotated by design (2a25e6e); HANDOFF PASS, models within 7.0 ps; the broken-view test caught every broken view"
