run,date,commit,level,stage reached,WNS (ps),TNS (ns),hold WNS (ps),overflow,DRC,cell area (um2),cells,power steady / whole (mW),SLVT (%),record
synth1,2026-12-25,1b75cb5,lane_partition,synthesis,-35 (estimate),,,,,3403,20128,,,synth1.rst
synth1,2026-12-25,1b75cb5,belluno_fec,synthesis,+3 (estimate),,,,,1585,11939,,,synth1.rst
pd1,2026-12-25,f81a3f7,lane_partition,GDS and views,-0.6,0.0006,0.0,0,0,3106.2,,,,pd1.rst
pd1,2026-12-25,f81a3f7,belluno_fec,GDS and views,0.0,0,0.0,0,0,2997.2,,,,pd1.rst
pd2,2026-12-25,d53b1d3,lane_partition,sign-off FAIL (gatesim electrical record),+21.5,0,+16.6,0,0,3065.4,,,,pd2.rst
pd3,2026-12-25,d53b1d3,lane_partition,sign-off OPEN (record),+14.8,0,+17.0,0,0,3152.3,25610,,,pd3.rst
pd4,2026-12-25,d53b1d3,belluno_fec,sign-off FAIL (equiv rtl lvs drc ir),+35.4,0,+17.5,0,277742,2988.1,,,,pd3.rst
pd6,2026-12-25,d53b1d3,belluno_fec,sign-off FAIL (electrical drc),,,,0,269,,,,,pd5.rst
pd7,2026-12-25,d53b1d3,belluno_fec,final (rejected),-120.2,,,0,0,2951.9,,,,pd5.rst
pd8,2026-12-25,c4e0334,lane_partition,sign-off PASS,+14.8,0,+17.0,0,0,3152.3,25610,,,pd5.rst
pd8,2026-12-25,c4e0334,belluno_fec,sign-off OPEN (ir drc),+31.7,0,+17.6,0,275,2676.4,22758,,,pd5.rst
mutants1,2026-12-25,6dba4b4,belluno_fec,sign-off mutants only (28 of 30 in two runs),,,,,,,,,,mutants1.rst
mutants1,2026-12-25,6dba4b4,lane_partition,sign-off mutants only (30 of 30),,,,,,,,,,mutants1.rst
pd9,2026-12-25,854d35e,lane_partition,sign-off PASS,+13.4,0,+16.5,0,0,3187.1,25818,,,pd9.rst
pd9,2026-12-25,854d35e,belluno_fec,sign-off FAIL (ir; open with its row),+37.4,0,+17.6,0,0,2625.8,22173,,,pd9.rst
rel1,2026-12-25,551841e,lane_partition,release sign-off PASS,+13.4,0,+16.5,0,0,3187.1,25818,,,rel1.rst
rel1,2026-12-25,551841e,belluno_fec,release sign-off OPEN (ir),+37.4,0,+17.6,0,0,2625.8,22173,,,rel1.rst
drc1,2026-12-25,551841e,lane_partition,sign-off drc draws (21 of 21 SRAM windows; all PASS),,,,,0,,,,,drc1.rst
drc1,2026-12-25,551841e,belluno_fec,sign-off drc draws (136 of 136 SRAM and channel windows; all PASS),,,,,0,,,,,drc1.rst
eco1a,2026-12-25,work tree,belluno_fec_poison_all,change on the routed top (rejected: setup),-90.8,0.552,+77.3,0,0,2625.8,22173,,,eco1.rst
eco1c,2026-12-25,134d5fd,belluno_fec_poison_all,sign-off of the change without bench and drc: all passed,+37.4,0,+17.5,0,0,2625.8,22173,,,eco1.rst
rel11,2026-12-25,397ac58,lane_partition,release sign-off PASS (release 1.0 rebuilt),+13.4,0,+16.5,0,0,3187.1,25818,,,rel11.rst
rel11,2026-12-25,397ac58,belluno_fec,release sign-off OPEN (ir) (release 1.0 rebuilt),+37.4,0,+17.6,0,0,2625.8,22173,,,rel11.rst
rel11,2026-12-25,397ac58,belluno_fec_poison_all,release 1.1 sign-off OPEN (ir),+37.4,0,+17.5,0,0,2625.8,22173,,,rel11.rst
drc2,2026-12-25,397ac58,belluno_fec_poison_all,sign-off drc draws seeds 0 to 17 (104 of 107 changed-wire windows; all PASS),,,,,0,,,,,eco1.rst
pw0,2026-12-25,397ac58,lane_partition,power check of release 1.1 (run rel11 layout),+13.4,0,+16.5,0,0,3187.1,25818,49.11 / 42.54,0,pw0.rst
pw0,2026-12-25,397ac58,belluno_fec,power check of release 1.1 (run rel11 layout),+37.4,0,+17.5,0,0,2625.8,22173,16.13 / 10.09 own cells; block 212.58 / 180.25,0,pw0.rst
pw1,2026-12-25,7cb772f+,lane_partition,"final stage and power check (SRAM gates ICGx4, syndromes forced, gearbox gates)",met (flow),0,met (flow),0,0,3197.7,26767,33.27 / 22.68,0,pw1.rst
pw1,2026-12-25,7cb772f+,belluno_fec,final stage and power check,met (flow),0,met (flow),0,0,3042.7,32303,10.33 own cells,0,pw1.rst
pw2,2026-12-25,02fd844+,lane_partition,final stage and power check (delay line in turn),met (flow),0,met (flow),0,0,3261.5,27556,32.85,0,pw1.rst
pw3,2026-12-25,b14c9a7+,lane_partition,"final stage (gates by the leaf, clock budget 170/230)",met (flow),0,met (flow),0,0,3236.0,26945,,0,pw1.rst
pw4,2026-12-25,4bd967e,lane_partition,sign-off: all passed but record,+30.9,0,+9.6,0,0,3216.9,25714,32.66,0,pw1.rst
pw4,2026-12-25,4bd967e,belluno_fec,"sign-off: ir open (tool row), levels and record failed",+46.9,0,+17.6,0,0,2751.1,23363,10.45 own cells; block 141.11,0,pw1.rst
rel12a,2026-12-25,d9a0e78,lane_partition,release sign-off FAIL (rebuilt: views of release 1.1 committed); stopped,+30.9,0,+9.6,0,0,3216.9,25714,32.66,0,rel12.rst
rel12b,2026-12-25,44fb73f,lane_partition,release sign-off PASS,+30.9,0,+9.6,0,0,3216.9,25714,32.66,0,rel12.rst
rel12b,2026-12-25,44fb73f,belluno_fec,release sign-off OPEN (ir); own scan shift failed (no ICGx4 model),+46.9,0,+17.6,0,0,2751.1,23363,10.45 own cells; block 141.11,0,rel12.rst
rel12,2026-12-25,70d2c47,lane_partition,release sign-off PASS,+30.9,0,+9.6,0,0,3216.9,25714,32.66 / 22.16,0,rel12.rst
rel12,2026-12-25,70d2c47,belluno_fec,release sign-off OPEN (ir); own checks pass but view check,+46.9,0,+17.6,0,0,2751.1,23363,10.45 / 8.71 own cells; block 141.11 / 97.35,0,rel12.rst
drc3,2026-12-25,70d2c47,lane_partition,sign-off drc draws seeds 1 to 28 (17 of 21 SRAM windows with seed 0; all PASS),,,,,0,,,,,rel12.rst
drc3,2026-12-25,70d2c47,belluno_fec,sign-off drc draws seeds 1 to 12 (107 of 136 SRAM and channel windows with seed 0; all PASS),,,,,0,,,,,rel12.rst
gr0,2026-12-26,70d2c47,belluno_fec,flat timing of rel12 at 855.6 ps,-62.2,-7.14,+10.4,,,,,,0,gr0.rst
gr1,2026-12-26,95e8bca + period,lane_partition,final (855.6 ps),-77.9 (ports),,,0,0,3320.1,27757,,0,gr0.rst
gr1,2026-12-26,95e8bca + period,belluno_fec,final; flat -46.7 (14 failing),-53.2,,,0,0,2950.0,30604,,0,gr0.rst
gr2,2026-12-26,95e8bca + constraints,lane_partition,final (855.6 ps),+1.2,0,,0,0,3254.7,27246,,0,gr0.rst
gr2,2026-12-26,95e8bca + constraints,belluno_fec,final; flat +13.1 / +10.1,+28.8,0,+10.1 (flat),0,0,,,,0,gr0.rst
gr3,2026-12-26,"95e8bca + constraints, RTL",lane_partition,final (855.6 ps),+11.4,0,,0,0,3243.1,27163,34.98,0,gr0.rst
gr3,2026-12-26,"95e8bca + constraints, RTL",belluno_fec,final; flat +10.7 / +11.4,+10.2,0,+11.4 (flat),0,0,2884.5,30512,,0,gr0.rst
gr4,2026-12-26,"95e8bca + constraints, RTL, SLVT",lane_partition,final (855.6 ps),+19.0,0,,0,0,3223.6,27072,35.01,11.2,gr0.rst
gr4,2026-12-26,"95e8bca + constraints, RTL, SLVT",belluno_fec,final; flat +39.3 / +9.9,+38.8,0,+9.9 (flat),0,0,2960.9,31061,,2.7,gr0.rst
rel13a,2026-12-26,7de1a13,lane_partition,release sign-off FAIL (sdc: shift catch-all bound the receive minimum); stopped,+23.7,0,+9.7,0,0,3170.3,25244,35.01,11.22,rel13.rst
rel13,2026-12-26,be68026,lane_partition,release sign-off PASS at 855.6 ps,+23.7,0,+9.7,0,0,3170.3,25244,35.01 / 23.45,11.22,rel13.rst
rel13,2026-12-26,be68026,belluno_fec,release sign-off OPEN (ir); own checks pass but view check,+45.6,0,+17.8,0,0,2728.1,23076,11.47 / 9.47 own cells; block 151.51 / 103.27,2.74,rel13.rst
drc4,2026-12-26,70d2c47,lane_partition,sign-off drc draws seeds 29 to 81 (odd) on release 1.2 (20 of 21 SRAM windows with earlier draws; all PASS),,,,,0,,,,0,drc4.rst
drc4,2026-12-26,70d2c47,belluno_fec,sign-off drc draws seeds 13 to 18 on release 1.2 (120 of 136 SRAM and channel windows with earlier draws; all PASS),,,,,0,,,,0,drc4.rst
drc5,2026-12-26,be68026,lane_partition,sign-off drc draws seeds 1 to 36 on rel13 (20 of 21 SRAM windows with seed 0; all PASS),,,,,0,,,,11.22,rel13.rst
drc5,2026-12-26,be68026,belluno_fec,"sign-off drc draws seeds 1-6, 41-45, 81-84 on rel13 (124 of 136 SRAM and channel windows with seed 0; all PASS)",,,,,0,,,,2.74,rel13.rst
dp0,2026-12-26,c97a76b + synthesis bars,lane_partition_deep,synthesis (FAx1 and HAxp5 barred; 722 FAx1 before),-45 (estimate; -39 before),,,,,3717.2,21519,,,dp.rst
dp0,2026-12-26,c97a76b + synthesis bars,belluno_fec_deep,synthesis (FAx1 and HAxp5 barred; 804 FAx1 before),+3 (estimate; 0 before),,,,,1640.1,12881,,,dp.rst
dp1,2026-12-26,"c97a76b + outline, bars, budgets",lane_partition_deep,route FAIL (571 router violations; density 0.60),+8.7 (global route),0,,0,571,3169.9 (movable),,,,dp.rst
dp2,2026-12-26,dp1 + density 0.55,lane_partition_deep,cts (placement trial; tightest gcell 120%),met (flow),0,met,,,3155.4,,,,dp.rst
dp3,2026-12-26,dp1 + routability-driven placement,lane_partition_deep,cts (placement trial; tightest gcell 117%),met (flow),0,met,,,3165.6,,,,dp.rst
dp4,2026-12-26,"dp1 + routability-driven, target 0.8",lane_partition_deep,cts (placement trial; tightest gcell 118%),met (flow),0,met,,,3138.7,,,,dp.rst
dp5,2026-12-26,dp1 + padding right 1,lane_partition_deep,route FAIL (215 router violations),met (flow),0,met,0,215,,,,,dp.rst
dp6,2026-12-26,dp1 + padding left 1 right 1,lane_partition_deep,route FAIL (297 router violations),met (flow),0,met,0,297,,,,,dp.rst
dp7,2026-12-26,dp1 with the netlist of c97a76b (FAx1 kept),lane_partition_deep,route FAIL (594 router violations),-3.5 (cts),-0.0069,met,0,594,3106.7,,,,dp.rst
dp8,2026-12-26,dp5 + density 0.50,lane_partition_deep,route (0 violations),-2.9 (route; node_id to ring_clk at a 303 ps budget),-0.0029,met,0,0,3226.8,,,,dp.rst
dp9,2026-12-26,"dp8, spine budgets back to 300/575/640",lane_partition_deep,final; signoff slack PASS; electrical FAIL (3 syndrome ports gate-driven),+17.5,0,+9.8,0,0,3225.5,26386,,10.65,dp.rst
dp10,2026-12-26,dp9 + buffer-to-pin nets kept,lane_partition_deep,final (same netlist as dp9; not signed off),+17.5,0,+9.8,0,0,3225.5,26386,,10.65,dp.rst
dp11,2026-12-26,dp9 + port buffers again after repair,lane_partition_deep,"final, views, GDS; signoff slack, electrical, clocks PASS",+24.2,0,+9.65,0,0,3213.1,26206,,11.79,dp.rst
dp12,2026-12-26,dp11 + target check's measured growth,lane_partition_deep,"final, views, GDS (DEF identical to dp11); check-targets PASS",+24.2,0,+9.65,0,0,3213.1,26206,,11.79,dp.rst
dp13,2026-12-26,dp12 without the kept buffer-to-pin nets,lane_partition_deep,"final, views, GDS (DEF identical to dp11)",+24.2,0,+9.65,0,0,3213.1,26206,,11.79,dp.rst
dp14,2026-12-26,dp13 (shared scripts on the top),belluno_fec_deep,"final (check of the shared scripts with dp13 views; not timed flat, not signed off)",+18.1 (flow),0,+18.0 (flow),0,0,3093.1 (with taps),23839,,1.89,dp.rst
dt1,2026-12-26,"c97a76b + dp11 flow changes + top floorplan, pin check",belluno_fec_deep,"final, views, GDS; flat +47.4 / +9.9; sign-off slack, electrical, clocks PASS; boundary budget use: 24 misses on 5 groups",+51.4,0,+17.5 (flat +9.9),0,0,2876.1,23391,,1.53,dt.rst
dt2,2026-12-26,"a93550d + top floorplan, pin check",belluno_fec_deep,"final, views, GDS; flat +18.5 / +9.9; boundary budget use: 19 misses",+18.1 (flow),0,+9.9 (flat),0,0,2829.7,23767,,1.89,dt.rst
dt3,2026-12-26,dt2 + top setup margin 40 ps,belluno_fec_deep,"final, views, GDS; flat +47.4 / +9.9; sign-off slack, electrical, clocks PASS; boundary budget use: 21 misses",+54.2,0,+17.5 (flat +9.9),0,0,2844.6,24075,,2.45,dt.rst
dt4,2026-12-26,dt2 + top setup margin 80 ps,belluno_fec_deep,"final, views, GDS; flat +47.4 / +9.9; sign-off slack, electrical, clocks PASS; boundary budget use: 17 misses on 4 groups",+109.1,0,+17.4 (flat +9.9),0,0,2898.3,24258,,6.16,dt.rst
dp15,2026-12-26,"dt4 + partition budgets at the top's use (650, 580, 430; min 30)",lane_partition_deep,route FAIL (123 router violations in the gap between a column's SRAMs),,,,0,123,,,,,dp.rst
dp16,2026-12-26,dp15 + obstruction over the gap between a column's SRAMs,lane_partition_deep,route FAIL (2 M4 spacing violations at the obstruction beside the SRAM pins),,,,0,2,,,,,dp.rst
dp17,2026-12-26,"dp16, obstruction short of the pin side, receive 640, node_id apart",lane_partition_deep,"final, views (flow met; utilization 47.1%, over the target's tolerance; not adopted)",+8.5 (flow),0,met,0,0,3314.2,28688,,,dp.rst
rel14,2026-12-26,30c1186,lane_partition_deep,release sign-off PASS at 855.6 ps,+24.2,0,+9.7,0,0,3213.1,26206,38.16 / 21.84,11.79,rel14.rst
rel14,2026-12-26,30c1186,belluno_fec_deep,release sign-off OPEN (ir); own checks pass but view check; flat +47.4 / +9.9,+109.1,0,+17.4,0,0,2898.3,24258,11.91 / 9.63 own cells; block 164.53 / 96.99,6.16,rel14.rst
drc6,2026-12-26,30c1186,lane_partition_deep,"sign-off drc draws seeds 1-16, 101-106, 109-119 on rel14 (25 of 27 SRAM windows with seed 0; all PASS)",,,,,0,,,,11.79,rel14.rst
drc6,2026-12-26,30c1186,belluno_fec_deep,"sign-off drc draws seeds 1-5, 105 on rel14 (98 of 162 SRAM and channel windows with seed 0; all PASS)",,,,,0,,,,6.16,rel14.rst
bb1,2026-12-26,2c3ea43 + flow held to budgets,belluno_fec_deep,"final, views, GDS; boundary report 13 misses (receive 641.6 / 556 with 60 min, transmit 545.3 / 511, syndromes 704.0 / 640)",,,,0,0,,35186 (eco),,,bb.rst
bb2,2026-12-26,as bb1,belluno_fec_deep,"final; boundary report at SS: receive 632.0 / 650 (min 25), transmit 542.0 / 511, syndromes 689.3 / 640",,,,0,0,,,,,bb.rst
bb3,2026-12-26,as bb1,belluno_fec_deep,"final; boundary report 15 misses (receive 727.2 / 700 with 60 min, receive setup -34.3 flat)",,,,0,0,,,,,bb.rst
bb5,2026-12-26,bb3 + ECO stage at its own margin,belluno_fec_deep,"final; boundary report 11 misses (receive 706.5 / 700, FF early 82.7 to 91.5 / 60; transmit 543.8 / 511; syndromes 657.3 / 640)",,,,0,0,,,,,bb.rst
bb7,2026-12-26,bb5 + views' late and early means,belluno_fec_deep,"final; boundary report PASS (receive 654.8 / 670 with 60 min, transmit 541.8 / 580)",,,,0,0,3275.6,34598,,,bb.rst
bb8,2026-12-26,as bb7,belluno_fec_deep,"final; boundary report PASS (receive 619.8 / 650 with 40 min, transmit 535.2 / 580); spine cells 12.494 mW",,,,0,0,3232.3,33503,12.49 (spine cells),,bb.rst
pb1,2026-12-26,as bb1,lane_partition_deep,"final, views; receive 650 / 25 min: 114 delay cells on receive chains, 47.0%",,,,0,0,3304.2,28674,,,bb.rst
pb7,2026-12-26,as bb7,lane_partition_deep,"final, views; receive 670 / 60, transmit 580: 46.8%",,,,0,0,3293.5,28326,,,bb.rst
pb8,2026-12-26,as bb7,lane_partition_deep,"final, views; receive 650 / 40, transmit 580: 46.8% (adopted)",,,,0,0,3292.2,28401,38.17 (steady),,bb.rst
pb9,2026-12-26,as bb7,lane_partition_deep,"final, views; receive 650 / 40, transmit 511: 47.0%",,,,0,0,3311.3,28723,,,bb.rst
pb10,2026-12-26,as bb7,lane_partition_deep,"final, views; receive 556 / 60, transmit 580: 46.8%",,,,0,0,3288.2,28353,,,bb.rst
bb11,2026-12-26,0a8126a (tree),belluno_fec_deep,"final, views, GDS on pb8; boundary report PASS in both modes (receive 624.1 / 650, FF 55.1 / 40; transmit 535.6 / 580; syndromes 624.8 / 640); spine cells 11.946 mW",,,,0,0,3123.4,33447,11.95 (spine cells),,bb.rst
rel15,2026-12-26,e54adea,lane_partition_deep,release sign-off PASS at 855.6 ps,+19.9,0,+9.9,0,0,3234.7,26429,38.17 / 21.86,11.59,rel15.rst
rel15,2026-12-26,e54adea,belluno_fec_deep,"release sign-off OPEN (ir); own checks pass but view check; boundary report PASS in both modes; flat +36.3 / +10.0",+36.6,0,+16.7,0,0,2878.1,25036,11.95 / 9.78 own cells; block 164.62 / 97.20,6.61,rel15.rst
drc7,2026-12-26,e54adea,lane_partition_deep,"sign-off drc draws seeds 1-44 on rel15 (26 of 27 SRAM windows with seed 0; all PASS)",,,,,0,,,,11.59,rel15.rst
drc7,2026-12-26,e54adea,belluno_fec_deep,"sign-off drc draws seeds 1-16 on rel15 (148 of 162 SRAM and channel windows with seed 0; all PASS)",,,,,0,,,,6.61,rel15.rst
pc0,2026-12-26,1e90c1d (tree),lane_partition,"final, views; release 1.3's budgets 550 / 60, 505: 47.5% (1,549 delay cells)",0.0,0,,0,0,3317.0,28636,,,c16.rst
tc0,2026-12-26,1e90c1d (tree),belluno_fec,"final, views, GDS on pc0, timed by the views (before); boundary report 24 misses in func (receive 601.2 / 550, FF 36.8 / 60; transmit 579.1 / 505; spine inputs 416.8 / 300)",0.0,0,,0,0,3075.6,30706,,,c16.rst
tc1,2026-12-26,1e90c1d (tree),belluno_fec,"route on pc0, held to release 1.3's budgets: -61.6 ps after the tree, 1,352 routing violations (stopped)",-61.6 (cts),-4.4 (cts),,,1352,2977.0 (cts),31140 (cts),,,c16.rst
tc2,2026-12-26,1e90c1d (tree),belluno_fec,"final, views, GDS on pc0, held to a copy at 650 / 25, 580; boundary report func PASS (receive 574.2, FF 44.7; transmit 533.0; syndromes 613.7)",0.0,0,,0,0,3134.9,32664,,,c16.rst
pc1,2026-12-26,1e90c1d (tree),lane_partition,"final, views; 650 / 25, 580: 47.2% (144 receive delay cells)",0.0,0,,0,0,3292.2,28739,,,c16.rst
hd,2026-12-26,1e90c1d (tree),lane_partition,"final at six budget sets, default hold repair against missed ends only: 1,549 to 534 delay cells, 47.5% to 46.9% at 550 / 60, 505",0.0,0,,0,0,3262.0,27687,,,c16.rst
pc2,2026-12-26,100f226 (tree),lane_partition,"final, views; 650 / 25, 580, missed ends only: 46.6% (83 receive delay cells)",0.0,0,,0,0,3240.6,27818,,,c16.rst
pc3,2026-12-26,100f226 (tree),both levels,"final, views, GDS; 650 / 40, 580: partition 46.8%; boundary report PASS (transmit 570.3 / 580, syndromes 628.4 / 640)",0.0,0,,0,0,3258.2 / 2959.4,27652 / 30463,,,c16.rst
pc4a,2026-12-26,100f226 (tree),both levels,"final, views, GDS; 650 / 45, 580: boundary report 1 miss (syndromes 647.0 / 640 on u_part0)",0.0,0,,0,0,3235.7 / 3104.1,27693 / 32146,,,c16.rst
pc4,2026-12-26,0634866 (tree),both levels,"final, views, GDS; 650 / 45, 580 and the top's area trade: partition 46.6%; boundary report PASS in both modes (adopted)",0.0,0,,0,0,3235.7 / 3026.8,27693 / 30939,,,c16.rst
tc3,2026-12-26,4e92985 (tree),belluno_fec,"final, views, GDS on pc4's partition, setup margin 30 ps; spine cells 11.93 mW; boundary report PASS (transmit 572.0 / 580, syndromes 621.5 / 640) (adopted)",0.0,0,,0,0,3108.1,31333,11.93 (spine cells),,c16.rst
tc4,2026-12-26,4e92985 (tree),belluno_fec,"final on pc4's partition, area trade in the ECO stage alone; spine cells 11.98 mW; boundary report 1 miss (syndromes 647.1 / 640)",0.0,0,,0,0,3104.2,32146,11.98 (spine cells),,c16.rst
tc5,2026-12-26,4e92985 (tree),belluno_fec,"final on pc4's partition, setup margin 30 ps, area trade in the ECO stage alone; spine cells 11.74 mW; boundary report PASS (syndromes 631.5 / 640)",0.0,0,,0,0,3028.3,31209,11.74 (spine cells),,c16.rst
pc5,2026-12-26,4e92985 (tree),both levels,"final, views, GDS; 650 / 45, 600 and setup margin 30 ps: partition 46.5%, 38.247 mW; spine cells 12.02 mW",0.0,0,,0,0,3227.0 / 3003.9,27342 / 30946,38.25 / 12.02 (steady),,c16.rst
rel16a,2026-12-26,b1c7c96,both levels,"release attempt: partition SIGNOFF PASS; top SIGNOFF FAIL on the spine cells' goal (12.275 / 12.1 mW), open on ir",+10.9 / +69.3,0,+5.9 / +14.0,0,0,3182.4 / 2794.0,25865 / 22954,38.01 / 12.28 (spine cells),11.72 / 9.29,rel16.rst
rel16,2026-12-26,4e92985,lane_partition,release sign-off PASS at 855.6 ps,+10.9,0,+5.9,0,0,3182.4,25865,38.01 / 23.91,11.72,rel16.rst
rel16,2026-12-26,4e92985,belluno_fec,"release sign-off OPEN (ir); own checks pass but view check; boundary report PASS in both modes; flat +44.5 / +8.1",+65.6,0,+14.4,0,0,2875.2,23348,11.93 / 9.75 own cells; block 163.97 / 105.37,8.65,rel16.rst
drc8,2026-12-27,4e92985,lane_partition,"sign-off drc draws seeds 1-26, 31-36 on rel16 (18 of 21 SRAM windows with seed 0; all PASS)",,,,,0,,,,11.72,rel16.rst
drc8,2026-12-27,4e92985,belluno_fec,"sign-off drc draws seeds 1-7 on rel16 (96 of 136 SRAM and channel windows with seed 0; all PASS)",,,,,0,,,,8.65,rel16.rst
x0,2026-12-27,3f93baa (tree),both levels,"final, views, GDS of the mended crossing; flat +22.7 / +3.3; clock report 2 misses (spine +31.2 ps, late against early 102.5 ps); boundary report 9 misses",,,,0,0,3214.4 / 3448.0,27294 / 37677,,11.61 (both),x.rst
x1b,2026-12-27,3f93baa (tree),belluno_fec,"tree step with a BUFx2 pin buffer: pins 177.7 ps against 170; stopped",,,,,,,,,,x.rst
x1,2026-12-27,e7fe581,both levels,"final, views, GDS; register gates ICGx2; flat +31.1 / +8.1; clock report PASS (spine -14.3 ps); boundary report PASS",,,,0,0,3222.7 / 3004.8,27226 / 30764,,10.95 (both),x.rst
rel17a,2026-12-27,e7fe581,both levels,"release attempt with release 1.6's committed views: partition SIGNOFF FAIL on rebuilt (three Liberty files); stopped in the top's sign-off",,,,,,,,,,rel17.rst
rel17,2026-12-27,7139568,lane_partition,release sign-off PASS at 855.6 ps,+28.8,0,+6.9,0,0,3169.4,25398,38.07 / 23.90,11.84,rel17.rst
rel17,2026-12-27,7139568,belluno_fec,"release sign-off OPEN (ir); own checks pass but view check; boundary report PASS in both modes; flat +31.1 / +8.1",+103.0,0,+14.0,0,0,2772.0,22779,11.67 / 9.48 own cells; block 163.94 / 105.09,6.95,rel17.rst
drc9,2026-12-27,7139568,lane_partition,"sign-off drc draws seeds 1-26 on rel17 (16 of 21 SRAM windows with seed 0; all PASS)",,,,,0,,,,11.84,rel17.rst
drc9,2026-12-27,7139568,belluno_fec,"sign-off drc draws seeds 1-8 on rel17 (97 of 136 SRAM and channel windows with seed 0; all PASS)",,,,,0,,,,6.95,rel17.rst
relock1,2026-12-27,4e35004,belluno_fec,"sign-off lock, design, bench, coverage and mutants only (bench PASS; mutants 28 of 30, 18 of 20)",,,,,,,,,,relock1.rst
