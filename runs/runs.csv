run,stage,lags,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,result
synth-lags8,synthesis,8,139283,,,,,,24800,counted
synth-lags10,synthesis,10,129837,,,,,,24253,counted
synth-lags12,synthesis,12,142657,,,,,,25847,counted
place-1,global placement,12,,-945.6,-467018.7,-6.4,0.10,,30584,failed: grid check on cells not yet legalized
place-2,global placement,12,,-155.0,-26040.3,-6.4,0.10,,,saved; solver multiplier paths worst
place-3,global placement,12,,-54.2,-737.7,-6.4,0.0995,,27856,database lost to a script edit during the run
place-3-unweighted,global placement,12,,-531.8,-112139.4,,0.0995,,,placement 66 s and repair 42 s without timing weights
place-4,global placement,12,,-83.3,-2181.2,-6.4,0.10,,27809,saved
place-4,detailed placement,12,145729,2.8,0.0,-6.4,,,27809,saved; setup met at SS with ideal clocks
place-5,global placement,10,,-117.3,-5170.0,-6.4,0.10,,26295,saved; scan_en buffered
place-5,detailed placement,10,134539,2.8,0.0,-6.3,,,26295,saved; setup met at SS with ideal clocks
cts-trial-1,clock tree,12,,-129.4,-214.0,4.2,,,29689,insertion 461/599 ps and clk_mac skew 143 ps over their limits; global route stopped with overflow
stitch-2,scan stitch,10,,,,,,,,failed: scan_in unconstrained after stitching
place-6,detailed placement,10,134539,2.8,0.0,-6.3,,,26295,saved; rebuilt from synthesis, equal to place-5
stitch-3,scan stitch,10,,,,,,,,failed: 16 chain heads unconstrained behind a false path on scan_in
stitch-5,scan stitch,10,,,,,,,,saved; scan_in held low by case analysis outside shift; 11/4/1 chains
tree-1,clock tree,10,,,,,,,,controllers beside their pins; SS insertion 494/437 ps and skew 90/67 ps (smp/mac)
tree-2,clock tree,10,,,,,,,,controllers in the middle of their domains; SS insertion 536/468 ps and skew 72/64 ps
tree-3,clock tree,10,,,,,,,,saved; buffers beside the clock pins; SS insertion 457/500 ps and skew 59/83 ps
cts-1,clock tree repair,10,147995,-2.3,-9.8,8.4,,,27794,SRAMs clocked from leaf nets; 11853 hold buffers
cts-2,clock tree repair,10,,-0.9,-1.0,6.5,,,27619,saved; SRAMs clocked ahead of the leaves; 9091 hold buffers
groute-1,global route,10,,,,,,,,stopped: overflow left after 48 of 50 rounds at a layer adjustment of 0.15
groute-2,global route,10,,-1.4,-5.5,10.0,0,,27650,saved; adjustment 0.0; repaired on the global routes from -74.5 ps
route-1,detailed route,10,,,,,,394,,database lost: filler placement stopped on the LVT and SLVT implants after 40 rounds (2 h 3 min)
route-2,detailed route,10,,-104.3,-11210.0,-6.9,,843,27650,saved; 12 rounds in 67 min; ECO stage skipped with ECO=0
full-1,sign-off,10,145707,-104.3,-11210.0,-102.1,,269,,signoff run on the final layout in every mode; misses in signoff/pending
tree-4,clock tree,10,,-107.2,-19873.8,-48.0,,,,ports buffered (561 in, 743 out); trunk rule at minimum width with double spacing
cts-3,clock tree repair,10,,-0.9,-1.6,6.5,,,,8505 hold buffers
shift-1,shift hold repair,10,,,,,,,,stopped: a 20 ps margin took up 15166 endpoints
shift-2,shift hold repair,10,,103.9,0.0,10.0,,,,saved; 331 endpoints between domains; 1477 hold buffers
groute-3,global route,10,,-1.0,-3.0,9.3,0,,,saved; repaired from -97.5 ps
route-3,detailed route,10,,-77.5,-6076.1,-14.6,,0,,saved; no violation after 10 rounds in 58 min
eco-1,ECO,10,,,,,,,,failed: RSZ-0074 on the routed database; finished with ECO=0
full-2,sign-off,10,147987,-77.5,-6076.1,-24.7,,0,,signoff run in every mode; sdc fails on the shift reset bound; rtl ir slack electrical pending
groute-4,global route,10,,-97.5,-15559.6,-1.3,,,,stopped: a 30 ps hold margin took up 22007 endpoints
groute-5,global route,10,,14.8,0.0,7.9,0,,,saved; 60 ps setup margin and 25% slew margin
full-3,detailed route,10,,-44.9,-2273.6,-8.5,,6,,12 rounds; not signed off
full-4,synthesis,10,132017,,,,,,24564,counted; word-by-word array mapping
full-4,global route,10,,18.2,0.0,1.9,0,,,repaired from -94.8 ps; 9252 hold buffers after the tree
full-4,detailed route,10,,-62.0,-916.7,-7.8,,41,28063,12 rounds; 41 markers beside register file 4
full-4,sign-off,10,150161,-62.0,-916.7,-7.8,,41,28063,SIGNOFF FAIL: routing and lvs on the 41 markers; clocks slew at TT; slack and electrical open; rtl and ir closed
groute-6,global route,10,,14.1,0.0,-37.3,0,,,stopped: fanout repair after hold repair left hold misses; old tree
full-5,clock tree repair,10,,0.1,0.0,9.8,,,,tree-14 and chains reordered; 4793 hold buffers
full-5,global route,10,,11.1,0.0,0.2,0,,,repaired from -339.9 ps
route-4,detailed route,10,,,,,,,,failed: killed for memory with a sign-off run and a routing trial beside it
reroute-1,detailed route,10,,,,,,,,failed: DRT-1231 on a pin without access point when the 30 nets of full-4's markers were routed again
tree-16,clock tree,10,,,,,,,,clk_smp 440.5 ps insertion and 119.7 ps skew at SS as tree-14: crowded gate nets split; not kept
tree-17,clock tree,10,,,,,,,,clk_smp 555.3 ps and 234.5 ps at SS: gates fed one level higher overloaded the upper nets; not kept
rel-a,global route,10,145781,11.1,0.0,0.2,0,,,clean checkout of fc06007; every stage to global routing repeated full-5's figures
rel-a,detailed route,10,,,,,,7,,20 rounds; the same 7 markers as full-5 beside register file 4; not signed off
rel-b,clock tree repair,10,,-1.2,-1.2,8.3,,,,HISTORY_GAP 16; 7062 hold buffers
rel-b,global route,10,148371,-12.5,-12.5,5.7,0,,,repaired from -259.1 ps; 617 hold buffers
rel-b,detailed route,10,,-43.6,-1820.7,-7.9,,0,,8 rounds; no marker
rel-b,eco,10,148371,7.3,0.0,0.1,,0,27745,59 swaps in func (2 launch gates SLVT to LVT) and 16 in shift; shift hold -7.1 to +0.1 ps
eco-port,eco,10,,,,,,,,shift pass with every input 10 ps early on rel-b: ring_update stayed at -14.6 ps in that view and 66 input registers were slowed for margin alone; stopped and not kept
rel-c,clock tree repair,10,,-1.2,-1.2,8.3,,,,clean checkout of bacb4e8 with make signoff THREADS=8; 7062 hold buffers as rel-b
rel-c,global route,10,148371,-12.5,-12.5,5.7,0,,,as rel-b; 617 hold buffers
rel-c,detailed route,10,,-43.6,-1820.7,-7.9,,0,,as rel-b; no marker
rel-c,eco,10,148371,7.3,0.0,0.1,,0,27745,as rel-b
rel-c,sign-off,10,148371,7.3,0.0,-4.0,,0,27745,SIGNOFF OPEN: 25 passed; mutants slack clocks electrical open as in rel-b; every figure equals rel-b's
tree-18,clock tree,10,,,,,,,,clk_mac 796.7 ps insertion and 505.8 ps skew at SS: gate copies at every leaf overloaded the nets above; not kept
tree-19,clock tree,10,,,,,,,,clk_smp 472.9 ps and 56.2 ps at SS (clk_mac 432.5 and 48.4): gates split into groups of 12 within 20 um and balanced as sinks; built as run rel-e, not in the flow
tree-20,clock tree,10,,,,,,,,clk_smp 518.7 ps and 52.3 ps at SS: groups of 8 within 15 um; not kept
tree-21,clock tree,10,,,,,,,,clk_smp 473.4 ps and 56.1 ps at SS: groups of 16 within 25 um; not kept
tree-22,clock tree,10,,,,,,,,clk_smp 433.1 ps and 105.5 ps at SS: groups of 12 with -clk_nets ending at the gates; not kept
rel-e,clock tree repair,10,,0.0,0.0,8.0,,,,clean checkout of c1b1e3c (gate copies tree-19 and early shift inputs); 5194 hold buffers
rel-e,global route,10,153193,6.4,0.0,1.9,0,,,repaired from -214.2 ps; 239 hold buffers; 3192 shift hold buffers before
rel-e,detailed route,10,,-47.7,-1457.6,6.3,,0,,no marker
rel-e,eco,10,153193,5.2,0.0,0.0,,0,29214,33 swaps in func and 5 in shift (shift hold -13.6 to 0.0 ps)
rel-e,partial sign-off,10,153193,-9.4,-10.1,,,0,29214,slack: output setup on mac_report_data[52]; no hold miss; port skew and clock slew met; skew met by own check; occ timed run fails; not in the flow
rel-f,clock tree repair,10,,-5.2,-5.6,8.0,,,,clean checkout of 8caf596 with make signoff THREADS=10; 6158 hold buffers; 1157 shift hold buffers after
rel-f,global route,10,,3.6,0.0,6.3,0,,,185 hold buffers
rel-f,detailed route,10,,-56.2,-1499.5,1.7,,0,,no marker
rel-f,eco,10,151213,5.0,0.0,1.7,,0,28992,41 swaps in the setup pass; shift hold -1.0 to 1.7 ps
rel-f,sign-off,10,151213,,,,,1,28992,SIGNOFF FAIL: 23 passed; drc one V1.S.2 marker; clocks open on 3 TT clock slew pins; rebuilt against older views; slack and electrical only on unneeded pending rows
trial-ins-a,clock tree,10,,,,,,,,rel-f placement with the controller feed: SS insertion 385.3 and 407.2 ps against 414.2 and 436.5 ps (estimated parasitics)
trial-ins-b,clock tree,10,,,,,,,,as trial-ins-a with the trees below the gate copies removed: skew 93.0 and 91.4 ps; not taken
rel-h,clock tree repair,10,,-5.2,-5.6,8.0,,,,clean checkout of 2abe01f with make signoff THREADS=10 from the tree stage on rel-f's earlier stages; 7 registers off trunk nets; 6025 hold buffers; 1274 shift hold buffers after
rel-h,global route,10,,49.5,0.0,4.0,0,,,194 hold buffers
rel-h,detailed route,10,,-20.3,-48.2,1.6,,0,,no marker
rel-h,eco,10,151415,7.1,0.0,1.6,,0,29012,6 swaps in the setup pass; shift hold -2.9 to 1.6 ps
rel-h,sign-off,10,151415,7.1,0.0,1.6,,0,29012,SIGNOFF OPEN from commit 65ed8df: 28 passed; mutants open; own insertion check fails at 375.2 and 394.8 ps
trial-trim,clock tree,10,,,,,,,,rel-h's placement with the gate copies driving their registers and the balancing buffers trimmed: SS insertion 341.6 and 353.4 ps and skew 57.3 and 51.0 ps on the placement estimate; taken into commit 3d10ff6
rel-i,clock tree repair,10,,-2.9,-2.9,6.8,,,,clean checkout of 3d10ff6 with make THREADS=10 from the tree stage on rel-h's earlier stages; 3330 copy tree buffers and 101 of 109 fast-domain delay buffers removed; 5285 hold buffers; 1777 shift hold buffers after
rel-i,global route,10,,46.0,0.0,6.1,0,,,101 hold buffers
rel-i,detailed route,10,,9.7,0.0,7.0,,0,,no marker
rel-i,eco,10,147623,9.7,0.0,7.0,,0,28083,no violation in any pass; nothing changed
rel-i,sign-off,10,147623,9.7,0.0,7.0,,0,28083,SIGNOFF OPEN from commit 829cee3: 28 passed; mutants open; every own check passes with insertion 330.6 and 339.9 ps at SS
tree-test,clock tree,10,,,,,,,,rel-i's stitched database with the gate selection of commit 9cd0ec5 in one proc: log lines and 5_2_tree.odb equal to rel-i's byte for byte
patience-probe,mutants,10,,,,,,,,scratch clone of 9cd0ec5 with patience 32: signoff run --only mutants -j 4 in 488 s; every proof at prlimit --cpu=20; 25 of 30 caught as with patience 4
rel-j,synthesis to GDS,10,147623,9.7,0.0,7.0,0,0,28083,clean clone of 9cd0ec5 with make signoff THREADS=10 from an empty build folder: every database from 1_synth.v to 6_final.odb equal to rel-i's byte for byte; sign-off stopped on the rebuilt check (LEF header named a commit)
rel-j,sign-off,10,147623,9.7,0.0,7.0,,0,28083,make signoff THREADS=10 at commit 18eb293 in the same clone (views named by the DEF digest; no stage reran): SIGNOFF OPEN with 28 passed; mutants open
rel-k,tree,10,,,,,,,,clean clone of 706901f with make views THREADS=12 from an empty build folder: synthesis to the stitched database; the tree stage stopped on check_setup (two registers below a gate copy unclocked; clk_smp 347.8 to 435.8 ps on the placement estimate)
tree-trial-k,tree,10,,,,,,,,scratch copy of rel-k's stitched database with the tree stage of 06146e1 and -macro_clustering_max_diameter 25: clk_smp 333.0 to 409.0 ps and clk_mac 302.6 to 361.8 ps on the estimate; not taken
rel-k,synthesis to GDS,10,147075,5.5,0.0,4.8,0,0,28036,tree stage of 06146e1 on the same stitched database and every later stage in the same clone: global route 8.5 ps without overflow; detailed route -36.5 ps with 0 violations; the ECO's setup pass 5.5 ps with 19 cells one flavour faster
rel-k,sign-off,10,147075,5.5,0.0,4.7,,2,28036,make signoff THREADS=12 at commit 6263ad8 in the same clone (no stage reran): SIGNOFF FAIL with 27 passed; drc failed on two V1.S.2 markers at clock gate CLK pins; mutants open (25 of 30); own checks pass except clock_report (clk_smp insertion 399.4 ps at SS against 350)
pin-access-trial-l,pin access,10,147075,,,,,0,28036,scratch copy of rel-k's ECO database with the clock gate CLK cuts fenced on V1 and detailed_route with 8 threads: 10 violations in the first pass and 0 after the sixth; no router V1 cut left within 23 nm of a cell cut corner to corner
rel-l,pin access to GDS,10,147075,5.5,0.0,4.9,,0,28036,rel-k's build in the same clone at commit b086fee: make final and make views reran only the pin access stage (10 violations in the first pass and 0 after the sixth; 1160 s) and the final stage
rel-l,sign-off,10,147075,5.5,0.0,4.7,,0,28036,make signoff THREADS=12 at commit 1ab444e (no stage reran): SIGNOFF FAIL with 27 passed; drc ran 258 rules without a marker and failed only on the V1.S.2 pending row that the layout no longer needed; mutants open (25 of 30); own checks pass except clock_report (clk_smp insertion 399.4 ps at SS against 350)
rel-l,sign-off,10,147075,5.5,0.0,4.7,,0,28036,signoff run -j 12 --record at commit 0d4d0d0 on the same build after the V1.S.2 pending row was removed: SIGNOFF OPEN with 28 passed; mutants open (25 of 30)
tree-trial-l1,tree,10,,,,,,,,scratch copy of rel-k's stitched database with a leaf feed step not in the flow (leaves over 30 um from their feed moved to the nearest buffer up to 20 ps earlier) and -macro_clustering_max_diameter 25: clk_smp 333.0 to 397.4 ps and clk_mac 302.6 to 361.8 ps on the estimate; not taken
tree-trial-l2,tree,10,,,,,,,,the same leaf feed step with the stock macro clustering: clk_smp 347.8 to 406.6 ps and clk_mac 266.9 to 336.8 ps on the estimate; not taken
tree-trial-l3,tree,10,,,,,,,,the same with a 60 ps window: the same figures; not taken
tree-trial-m1,tree,10,,,,,,,,scratch copy of rel-k's stitched database: gate copies held back from the tree builder and hung beside the nearest leaf buffer at most 8 a feed; 328 of 1174 copies hung on 41 feeds and the stage stopped on check_setup (the rest unclocked); not taken
tree-trial-m2,tree,10,,,,,,,,the same without a limit: 1174 copies on 19 feeds; clk_smp 265.5 to 1037.5 ps and clk_mac 265.6 to 631.0 ps on the estimate; not taken
tree-trial-m3,tree,10,,,,,,,,feed step on padded times with the gain unbounded: clk_smp 206.2 to 412.3 ps and clk_mac 276.8 to 353.2 ps on the estimate; not taken
tree-trial-m4,tree,10,,,,,,,,feed step on padded times with the gain bounded by the need: clk_smp 334.3 to 404.4 ps and clk_mac 278.8 to 334.3 ps; not taken
tree-trial-m5,tree,10,,,,,,,,feed step on unpadded times within 60 um: clk_smp 328.4 to 410.3 ps and clk_mac 272.5 to 347.5 ps; not taken
tree-trial-m6,tree,10,,,,,,,,feed step on unpadded times within 100 um: clk_smp 311.7 to 385.1 ps and clk_mac 270.5 to 347.8 ps; taken into the flow at d027869
rel-m,stitch,10,,,,,,,,clean clone of f35017f with make stitch THREADS=11 from an empty build folder: synthesis to the stitched database
rel-m,tree,10,,,,,,,,tree stage of d027869 (passes taken back on the deepest unpadded branch): clk_smp 303.9 to 359.1 ps and clk_mac 279.9 to 339.9 ps on the estimate; stopped after the tree stage to take back passes on the latest register
rel-m,tree,10,,,,,,,,tree stage of e63de87 (taken back on the latest register before trimming): every pass taken back; clk_smp 322.6 to 386.2 ps; stopped in the shift stage
rel-m,synthesis to ECO,10,,6.6,0.0,2.9,0,0,27952,tree stage of c7c3d61 (taken back on the latest register once trimmed): clk_smp 303.9 to 359.1 ps and clk_mac 279.6 to 327.2 ps on the estimate; global route 26.6 ps without overflow; detailed route 0 violations and -10.2 ps; the ECO's setup pass 6.6 ps; clock report on the ECO database with routed parasitics: clk_smp 357.9 ps at SS (FAIL); stopped in the pin access stage
rel-n,tree to ECO,10,,5.1,0.0,3.2,0,0,27923,rel-m's stitched database and stamps in a clean clone of 16a8247 with make views THREADS=11: tree stage with the register tree's root buffer trimmed as padding: clk_smp 300.8 to 344.1 ps and clk_mac 279.6 to 327.2 ps on the estimate; global route 23.1 ps without overflow; detailed route 0 violations and -18.0 ps; the ECO's setup pass 5.1 ps; clock report on the ECO database with routed parasitics: clk_smp 346.9 ps and clk_mac 312.8 ps at SS
rel-n,pin access,10,,,,,,13,,pin access stage of be09840 and 325ddd3 (THREADS=12): three attempts stopped on DRT-1231 at registers' SE pins; the fourth ended with 10 cut spacing markers at fences and 3 M2 shorts (2880 s); stopped
rel-n,pin access to GDS,10,145437,5.1,0.0,3.2,,,27923,pin access stage of 552a6e8 with rerouting off (the ECO database kept) and the final stage; make views THREADS=12; a DEF scan of the ECO database finds five router V1 cuts 18.4 to 20.6 nm corner to corner from clock gate CLK cuts
rel-n,sign-off,10,145437,5.1,0.0,3.2,,1,27923,make signoff THREADS=14 at commit 3842bbb (no stage reran): SIGNOFF FAIL with 27 passed; drc failed on one V1.S.2 marker at a clock gate CLK pin; mutants open (25 of 30); own checks pass (clk_smp insertion 346.9 ps and clk_mac 312.8 ps at SS), run as separate make targets on the same build
rel-o,route,10,,-18.0,-100.9,3.2,,0,27923,route stage of 9ad4deb on a copy of rel-n's build (make route THREADS=14; only the route stage reran): 6588 clock gate CLK cuts fenced before detailed routing; 46449 violations after the first pass and 0 after the last (3725 s)
rel-o,ECO to GDS,10,145437,5.1,0.0,3.2,,,27923,make views THREADS=14: ECO swapped 11 cells; a DEF scan of the final database finds no router V1 cut diagonally within 23 nm of a clock gate CLK cut (five in rel-n)
rel-o,sign-off,10,145437,5.1,0.0,3.2,,0,27923,make signoff THREADS=11 at c37873b (no stage reran): SIGNOFF FAIL with 27 passed; drc failed only because nothing fell under the V1.S.2 pending row; mutants open (25 of 30); own checks pass (clk_smp insertion 346.9 ps and clk_mac 312.8 ps at SS)
rel-o,sign-off,10,145437,5.1,0.0,3.2,,0,27923,signoff run --record at 262d136 on the same build after the V1.S.2 pending row was removed: SIGNOFF OPEN with 28 passed; mutants open (25 of 30); DRC of seeds 2 and 3 (200 more windows) run alone pass
