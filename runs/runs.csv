run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
place-01,2026-12-23,6953ecf,detail placement,-12.002,-43823.035,-0.633,0.0996,,1221146,77514,48.4,first placement of the full RTL; ideal clocks and placement parasitics; SORT_SLOTS = 24
place-02,2026-12-23,57739b8,detail placement,-1.324,-733.174,-0.629,0.0996,,1248322,77859,48.7,test_mode held at 0; setup repair after stitching on the global placement; legalization cost 0.7 ns
place-03,2026-12-23,9bc1b22,detail placement,-0.149,-3.830,-0.635,0.0985,,1257363,79316,48.9,flow of 8771afd; timing-driven global placement; repair on a legalized placement; only scan_en paths fail
place-04,2026-12-23,17911c6,detail placement,-0.255,-4.126,-0.616,0.0996,,1269871,81001,47.7,Metal5 core straps mid-row; growth factor 1.25; worst paths in run_label
place-05,2026-12-23,17911c6,detail placement,-0.189,-5.723,-0.617,0.0995,,1266292,80995,47.8,growth factor 1.24; worst register path -0.011 ns; scan_en paths worst
place-06,2026-12-23,65d6c16,detail placement,-0.187,-7.761,-0.676,0.0989,,1284044,81249,48.0,flow of 703dfd3 with growth factor 1.235; all failing register paths in run_label
place-07,2026-12-24,da44105,detail placement,0.000,0.000,-0.668,0.0992,,1314437,82851,44.6,port buffers and SRAM output buffers fixed at their pins before global placement; repair_design with 800 um wires and 20% margins; 3 slew violators
route-01,2026-12-23,b4558a2,global route (hold repair not finished),-2.331,-2719.062,-0.240,0,,1444151,,52.9,first clock tree (skew 0.78 ns at slow; SRAM offset -0.76 ns mean) and global route of the 57739b8 placement; figures before the route repair; the repair reached -1.172 ns WNS
route-02,2026-12-23,73e53d9,sign-off (whole run; drc not ended),-2.054,-77.620,-0.452,0,0 (router),1477881,87741,51.8,first routed database and GDS in the outline of place-06; bounded repair at global route; sign-off slack and electrical from nets lengthened by routing; rtl fails on register names
route-03,2026-12-24,8850a29,sign-off (all but drc; drc not ended),-1.663,-90.460,-0.077,0,0 (router),1491355,88109,47.7,RTL of fb15c73 in the frozen outline; reroute stage stopped on DRT-1010; final from detailed route; rebuffer strings on the worst path
route-04,2026-12-24,54ceea1,sign-off (whole run; reroute by hand at 9f32109),-1.262,-436.0,-0.003,0,7 (M2.b),1492542,88819,47.7,rtl pairs every register but differs behind the inferred clock gates; reroute retries met new DRT-1010 nets each time so the full reroute came in; extraction dropped the router's patches
route-05,2026-12-24,accdc2f,reroute (stopped after the full route),-0.282,-11.4,-0.240,0,,,,,freeze RTL; inferred gates on scan_en; rtl passes on the placed database; the retried route's command reached tee unsubstituted (ODB-0269)
route-06,2026-12-24,8feeb9c,sign-off (whole run),-0.557,-86.3,-0.022,0,0,1515320,89901,48.1,reroute of route-05's detailed route with port buffers and clock leaf splits; 24 checks pass with drc and rtl; open slack clocks electrical
route-07,2026-12-24,3f30d48,repair (stopped in the first round's route),-2.041,-111.2,-0.200,0,,1496412,,47.8,tree with gates beside their registers and leaf buffers on route-05's placement; free registers 0.17 ns ahead of the gated ones; extraction in the repair session made SRAM pin wires unreadable (DRT-1010)
route-08,2026-12-24,6b81b5f,repair (three rounds; database not kept),-0.580,,+0.030,0,,1455638,,47.1,head-entry run_label; port SRAM and tie changes at placement; no DRT-1010 with extraction apart; 25 failing endpoints all from run_label hist_loser[0]; clk_core skew 1.595 ns from a weak clock gate driving 0.19 pF
route-09,2026-12-24,0be0821,repair (RSZ-0074 in the second round),-1.127,,-0.009,0,,1468239,,47.3,predecoded union history in run_label made the early close worse (-1.127 ns from mv_low) and cost a mutant; taken out again; clock gates buffered and free and gated means within 4 ps
views-01,2026-12-24,465eee0,views (route-08 detailed route with fill),-0.663,-27.740,-0.085,,,,,,hand-off views and their check on a routed database before the repair stage; slack from the model sessions without an input driver; per-corner SPEF and resolved mode SDCs; a fast model written with slow loaded fails the check
views-02,2026-12-24,335532e,views (route-06 final database),-0.517,-71.204,-0.107,,,,,,hand-off views of the last database with a sign-off run; read back in sta they give sign-off slack (setup -0.557 TNS -86.3 at slow and hold -0.021 at fast against -0.022); slack columns from the model sessions without an input driver
route-10,2026-12-24,28596d8,sign-off (whole run),-1.008,-24.8,+0.009,0,0,1528600,89466,48.4,early-close tree and fresh lowest-bit mask in run_label; hold port skew slew and capacitance pass; open slack (close_label gate) clock slew 338 ps and fanout 16 at two gate buffers; 27 checks pass with drc lvs rtl equiv
eco1-01,2026-12-24,67f746a,ECO repair (stopped in round 2),-0.749,-35.4,-0.095,,,,,,ECO 1 on route-08's detailed route; 51 added 50 removed; touched paths -1.294 ns routed and -0.155 ns after one repair round against +0.538 ns in the base
eco1-02,2026-12-24,6ef541b,ECO final (one repair round),-1.008,-25.3,+0.009,,,,,,ECO 1 on a stale copy of route-10's final database (before 28596d8); 65 added 8 resized 6 moved 124 nets rerouted; touched paths -0.486 ns against -0.020 ns in the base; scan check fails on 8 chains as on the stale copy
eco2-01,2026-12-24,6ef541b,ECO final (one repair round),-1.591,-28.9,-0.063,,,,,,ECO 2 on a stale copy of route-10's final database (before 28596d8); 21 new flops; 115 added 2 resized 2 moved 166 nets rerouted; held_rec data paths miss setup; scan check fails on 8 chains as on the stale copy
eco1-03,2026-12-25,7c98fba,sign-off (whole run),-1.008,-24.6,+0.009,0,0,1529167,89509,48.4,ECO 1 on route-10's final database; two repair rounds with slow stages buffered; 93 added 3 resized 2 moved 146 nets rerouted; touched paths +0.070 ns against -0.020 ns in the base; scan passes through 32 chains; 27 checks pass with equiv rtl bench drc lvs frozen; fail on route-10's own clock slew and fanout and open on its setup miss
eco2-02,2026-12-25,7c98fba,sign-off (whole run),-1.008,-24.8,+0.008,0,0,1530416,89543,48.4,ECO 2 on route-10's final database; new flops placed by their data; 86 added 1 resized 1 moved 118 nets rerouted; touched paths +0.054 ns after one repair round; scan passes through 32 chains (10577 flops); 27 checks pass with equiv rtl bench drc lvs frozen; fail on route-10's own clock slew and fanout and open on its setup miss
route-11,2026-12-25,4a1f3d1,sign-off (whole run),-0.038,-0.038,+0.027,0,0,1532154,89648,48.4,close and trim stages on route-10 repair database: long-net buffers and leaf buffers and clock fanout split; clock slew and fanout pass; open slack 1 endpoint at the close gate; 27 checks pass with drc lvs rtl equiv
eco1-04,2026-12-25,eb399da,ECO to GDS (one repair round),-0.038,-0.038,+0.027,,,,,,ECO 1 on route-11 final; 88 added 50 removed 3 resized 2 moved; touched paths -1.719 ns routed and +0.040 ns after repair; scan passes; frozen and equiv pass in its sign-off run
eco2-03,2026-12-25,eb399da,ECO to GDS (one repair round),-0.038,-0.038,+0.029,,,,,,ECO 2 on route-11 final; 80 added with 21 flops 9 removed 1 resized 1 moved; touched paths -0.123 ns routed and +0.030 ns after repair; scan passes; equiv passes in its sign-off run
route-12,2026-12-25,4502b13,sign-off (whole run and release),+0.009,0,+0.027,0,0,1532234,89653,48.4,fix stage on route-11 trim database: two rounds with no repair (4 weak drivers buffered then 1 buffered and 1 buf_1 made buf_4); SIGNOFF PASS 30 passed from make signoff; release PASS 31 passed
eco1-05,2026-12-25,0694e65,sign-off (whole run and release),+0.036,0,+0.027,0,0,1532823,89693,48.4,ECO 1 on route-12 final; three repair rounds then two fix rounds; 90 added 50 removed 4 resized 3 moved 163 nets rerouted; touched paths -1.726 ns routed and +0.083 ns after repair; SIGNOFF PASS 30 passed with frozen goals equiv
eco2-04,2026-12-25,0694e65,sign-off (whole run and release),+0.036,0,+0.027,0,0,1534199,89731,48.5,ECO 2 on route-12 final; two repair rounds then two fix rounds; 87 added with 21 flops 9 removed 5 resized 3 moved 148 nets rerouted; touched paths -0.139 ns routed and -0.004 ns after repair; SIGNOFF PASS 30 passed with frozen goals equiv
labeler-01,2026-12-26,fec7fd9,detail placement (make ci-flow),-0.006,-0.006,-0.678,,,1334531,82974,44.9,run_label open records and overflow marks by row; ideal clocks and placement parasitics; route-12 rebuilt at the same stage -0.004 ns and 1312825 um2 of 82080 cells; worst path fresh to eq_wr_data in run_label
reset-01,2026-12-26,a29d9d3,function (bench coverage mutants; no synthesis),,,,,,,,,span_fill partial_ap on the path reset; make power-up passes at seeds 1 to 3 from a random state and failed at each before; base and both ECO copies 26 of 30 and 18 of 20 mutants with lines 99.28% and branches 98.92% (ECO 2 99.29% and 98.93%); no cell count
area-01,2026-12-26,bf87e49,global route (make flow-groute; variants of flow/cts.tcl),-0.406,-116.197,-0.061,0,,1462314,88752,47.3,clock tree with trunk buffers 400 um apart and leaves sized from their registers: 79113 um2 of clk_core tree against 146767 with route-12 tree on the same placement; route-12 tree -0.540 ns TNS -77.6 and 1551292 um2; 200 um -0.569 ns; 600 um -1.012 ns; utilization column with macros and the ECO allowance
area-02,2026-12-26,41253c2,repair (closure kept round 0; stopped in trim),-0.675,,+0.010,0,0,1468369,89054,47.5,sized tree of area-01 routed on 12 threads; 29 leaves over 0.15 ns of clock slew after routing (up to 0.475 ns) where the builder left the leaf buffer across a macro from its registers; closure rounds broke hold; utilization column with macros and the ECO allowance (47.45%)
area-03a,2026-12-26,e2c497c,detailed route (extracted; stopped in repair round 1),-1.028,,-0.185,0,0,,,,leaf buffers moved beside their registers (464 of them); global route -1.051 ns at a clock-gate enable and TNS -115.2 ns; leaves whose net also held a dummy load inverter were not moved and still read up to 0.503 ns of clock slew at slow after routing
area-04,2026-12-26,b43da36,repair (make signoff from an empty build folder; stopped in closure round 2),-0.616,-5.466,+0.010,0,,1469733,89178,47.5,leaf move of area-03 from synthesis: 98 minutes to closure; register clock slew up to 0.491 ns at slow on gated leaves over 300 um; closure round 1 strung 42 buf_1 in series (-1.417 ns); utilization column with macros and the ECO allowance (47.47%)
area-05,2026-12-26,c8709bb,final (fix round 2; placement stages of area-04 reused),+0.052,0,+0.010,0,,1486616,89731,47.8,register leaves over 300 um split into groups and leaf sizes bounded by span (e5155bf); closure by sizing only reached -0.027 ns in round 3; trim round not kept (-0.112 ns); register clock slew 0.137 ns at slow; utilization column with macros and the ECO allowance (47.78%)
area-06,2026-12-26,4f66e7e,sign-off (whole run and release),+0.052,0,+0.010,0,0,1487596,89911,47.6,make signoff from an empty build folder in 290 minutes; every database equal to area-05's; SIGNOFF PASS 30 passed; every project script passed (ECO readiness 0.430 ns 57.6% 47.78%); release PASS 31 passed
eco1-06,2026-12-26,4f66e7e,sign-off (whole run and release),+0.052,0,+0.007,0,0,1487933,89945,47.6,ECO 1 on area-06 final in the same make signoff; 83 added 49 removed 0 resized 0 moved 155 nets rerouted; SIGNOFF PASS 30 passed; release PASS 31 passed
eco2-05,2026-12-26,4f66e7e,sign-off (whole run and release),+0.052,0,+0.009,0,0,1489390,89981,47.7,ECO 2 on area-06 final in the same make signoff; 79 added 9 removed 0 resized 0 moved 128 nets rerouted; SIGNOFF PASS 30 passed; release PASS 31 passed
pitch-01-a,2026-12-27,c3ddefa,detail placement,-0.412,-79.738,,,,1332241,,45.0,one word a group in a group FIFO of 48 words; run queue of 8; tree of cts-01 not yet reached
pitch-01-b,2026-12-27,c3ddefa,repair (stopped),-0.852,-191.379,,,,1350062,,45.3,count words and pair take at 48 words; placement wns -0.293 tns -16.302; cts wns -0.852; groute wns -1.317 tns -625.338; stopped in repair when the session ran out
pitch-01-c,2026-12-27,e1d52ca,detail placement,-0.810,-0.902,,,,1361600,,45.5,count words and pair take at 64 words (the landed RTL); worst path the fresh-label loop
strings-01,2026-12-27,35b310d,global route,-0.379,-31.710,,0,,1486478,,47.6,head RTL of 06294c8 with rebuffer strings removed after setup repair at resize and tree stages; detail wns -0.009 (was -0.810); cts wns -0.760; groute before repair -1.587
faults-01,2026-12-27,dba6462,function (bench coverage mutants; no synthesis),,,,,,,,,four port faults mended and tested (lit row 512 cycles at the core rate; labels freed every 10 cycles; labeler passes behind the scan position; register writes kept through a pixel reset); bench 16 of 16; lines 99.3% branches 98.9%; mutants 86.7% control 95% (first3_right catches new survivor 95); result_latency 41 (dense row ends listed); label_release cases fail
trial-01a,2026-12-27,ed743a4,global route (stopped),-0.321,-50.067,,0,,1491553,,47.7,mended RTL without the fresh-label registers; detail -0.014; cts -0.239
trial-01,2026-12-27,36720d2,final (sign-off timing and placement only),+0.053,0,+0.011,0,,1445273,87327,46.9,mended head to GDS (648b9c0 RTL); first final: setup +0.035 hold -0.0026 recovery shift -0.441 (reset bypass not timed by the flow); fix stage run again with reset-bypass and hold mends: setup +0.053 hold +0.011 recovery +0.325; every slack met; port skew 0.464; no ECO taken
label-rate-01,2026-12-27,a4b5183,function (bench coverage mutants label-release; unit synthesis of blob_match),,,,,,,,,blob_match forms a record every 6 cycles (10 before) with div_radix16 (two radix-4 steps a cycle); make label-release 3 of 3 pass (all failed); bench 16 of 16; result_latency 37 (41); lines 99.3% branches 99.0%; mutants 86.7% control 95%; blob_match +13163 um2 in unit synthesis; core limit of the model 71 words
divider-01,2026-12-27,4fbc2c6,function (bench label-release xcheck; unit synthesis of blob_match),,,,,,,,,div_radix16 steps on registers only: centroids divide by area_triple (3 x feat_area) and the ratio loads its numerator with the feature word and runs narrow start steps; blob_match alone worst slack cx +1.380 to +2.061 ns cy +1.263 to +2.055 ratio +0.969 to +1.888; +3538 um2 and +27 flops in unit synthesis; bench 16 of 16 with the same lines; label-release 3 of 3; not placed
eco-trial-01,2026-12-27,99051f4,ECO rounds on trial-01's final database (no sign-off run),+0.055,0,+0.010,,,,,,ECO 1 from the rebased patch on the head's trial base: 81 added 49 removed 0 resized 0 moved; scan pass; ECO 2: 84 added 10 removed 4 resized 0 moved; setup +0.053 hold +0.008; scan pass; flow's timing with sign-off extraction; about 50 minutes each side by side
trial-02a,2026-12-27,a4b5183,detail placement (stopped),-1.250,,,,,2475259,,,6-cycle record head placed on cores 0-2; worst run_cut take register to group FIFO count; dividers cy -0.452 cx -0.327 ratio -0.191
trial-02b,2026-12-27,aac0287,tree (stopped in global route),-0.759,-9.0,,,,2488316,,,divider-01 and the group FIFO count path mended; detail -0.612; worst pixel FIFO read through the compare into the group FIFO write index and count
trial-02,2026-12-27,7a63ee7,post-route repair (stopped),-1.375,-93.5,-0.132,0,0,2598488,,,merge test on the row threshold; detail -0.012; cts -0.044; groute -0.582 after repair no overflow; droute clean; worst the offset subtraction into res_tx (-1.375) and the feature select into the aperture macro enable (-1.304); repair rounds -1.192 -1.202
trial-03,2026-12-27,4672711,final (flow timing; no sign-off run),-0.132,-0.232,+0.010,0,0,2617606,,47.3,registered offsets and the aperture field's own select; detail -0.013; cts -0.216 TNS -1.612 (clock gate enables); groute -0.531 TNS -81.3 (ratio divider start steps); second start from the tree on 8 threads; droute 0 violations; repair -1.175 to -0.488; close -0.209; trim -0.205; fix -0.132 at the inferred gate of run_label's close registers (its clock pin 1 ns before the launching register) and then the ratio remainder -0.066
label-rate-02,2026-12-28,633cacb,function (bench label-release; unit synthesis of blob_match),,,,,,,,,closed blobs read every 4 cycles (6 before) with two record banks and a held cx quotient; frame_start_core_4/_2/_14 pass (fail before); scratch sweep 96 of 98 (3 of 98); blob_match +20536 um2 +188 flops in unit synthesis; pitch 9 frame-start pads still overflow the pixel FIFO
above-limit-01,2026-12-28,8127517,function (bench; unit synthesis of run_label and run_cut),,,,,,,,,run_cut takes a lit group only within run_label's row-above limit; combs at a row end 18 cycles (22 to 49 before); dots behind n joins 26 to 34 cycles for n = 8 to 192 (26 to 164 before) as a listed miss; +5608 um2 +17 flops
pairs-01,2026-12-28,7704d7f,function (bench coverage mutants; unit synthesis of group_fifo and run_cut),,,,,,,,,two groups of one word wherever the second adds no run boundary; lit_fine_stripes 512 cycles a row and exact (547 to 598 and 0x03 before); +5101 um2 +8 flops
depth-01,2026-12-28,917bd64,testbench (RTL),,,,,,,,,merged head: pitch cases and pads_close at both rates at 12 clk_pix phases with a scratch probe; core rate model 21 to 74 words against RTL group FIFO 15 to 65 (1 to 10 more in the pitch cases; 3 and 2 more than both FIFOs at 8 and 10 pixels); sensor rate model at most 1 word short (pitch_12); no beat lost; CORE_WORDS 74 and SENSOR_WORDS 55 kept; 9-pixel frame-start pads of 4 5 and 8 pixels at the core rate: model 73 words; RTL 79 to 81 words in both FIFOs and 1 to 4 beats lost a pass; bench 15 of 16 (latency run listed)
trial-04,2026-12-28,48bf097,repair (stopped in its first round; trial; no sign-off run),-0.611,,-0.080,0,0,2641143,,47.7,head with label-rate-02 above-limit-01 pairs-01 and run_label close registers ungated in synthesis; detail -0.126 at 45.5%; cts -0.828 at blob_acc mem_wr_data gate enable from blob_match close_held; groute -1.559 before repair and -0.573 TNS -68.0 at its end; worst the ratio start steps and a cy divider of the record banks; droute 0 violations; repair's first extraction -0.611; expected near 48.0% at the end
mutants-02,2026-12-28,1aa2a0d,function (bench coverage mutants),,,,,,,,,lone_dot passes after both resets with the band start 0 to 3 cycles later must leave alike; answers survivor 103; mutants 27 of 30 and control 18 of 20 (17 before); survivors 4 21 22 102 109 reasoned unreachable
adders-01,2026-12-28,7f6e3a0,detail placement (synthesis without the Kogge-Stone carry map; 2 threads),-0.089,-0.336,,,,2508434,,45.3,mapped area -14052 um2 and placed area -11278 um2 against trial-04 (same RTL with the map on 8 threads; -0.126 ns TNS -2.6 ns at 2519712 um2); worst path the stepper's run flag to span_fill's map words
depth-02,2026-12-28,b1a4b90,testbench (RTL),,,,,,,,,merged head with the row end hold and the read order of frame-start-01: core rate model 21 to 74 against group FIFO 4 to 63 (both FIFOs 8 to 67); sensor model at most 2 words short (pitch_16); frame-start sweep 504 inputs none lost; CORE_WORDS 74 and SENSOR_WORDS 55 kept
end-hold-01,2026-12-28,e272dfa,function (bench coverage mutants; unit synthesis of run_cut and run_label),,,,,,,,,run_cut takes a row's last group only while at most 4 units of work are ahead of it; result_latency 37 to 20; lone_join_end 26 to 34 to 23 for every n; a hand-built last group of four runs beside four row-above runs still 26; +2733 um2 +5 flops
frame-start-01,2026-12-28,c99d4d8,function (bench; unit synthesis of blob_acc),,,,,,,,,closed blobs' reads behind a record in work give way to queued ADDs and MERGEs; frame_start_core_9 passes (fails before); sweep of 504 frame-start inputs none lost (10 before); +1 flop
trial-05,2026-12-28,4733244,clock tree (three tree variants on one placement; global route of the last stopped; trial; no sign-off run),-0.213,-3.1,,,,2613442,,47.2,detail -0.302 TNS -17.4 at 2521389 (worst g_cy[1] divider); tree buf_16 root -0.344 at 2636763 spread 0.829; buf_8 trunk -0.197 at 2629211 spread 0.653; buf_8 root and trunk -0.213 at 2613442 spread 0.952 (kept in flow/cts.tcl); groute -1.308 before repair
function-02,2026-12-28,3689736,function (bench coverage mutants faults),,,,,,,,,merged head (end-hold-01 frame-start-01): bench 16 of 16 row_cycles 512 result_latency 20; coverage 99.34% lines 99.06% branches; mutants 27 of 30 and control 18 of 20; survivors 4 21 22 96 102 (96 new: blob_acc hold of issues behind a waiting feature read); faults 2 of 2
skew-01,2026-12-28,5be2966,global route (analysis of layout-01 databases; no change kept),-1.283,-514.9,-0.075,,,,,,1750 failing endpoints; 462.9 ns of TNS from skew and 1582 pass at zero skew; span_fill map_word 1113 endpoints -359 ns behind a gate with 14 latency buffers; ratio divider start -0.589 at zero skew; in memory: divider gate balanced -0.671 on its path; WNS then the divider step path -1.153
layout-01,2026-12-28,5be2966,sign-off (make signoff from an empty build folder),-0.450,-8.5,-0.163,0,0,1497453,,47.95,SIGNOFF FAIL for the base (power ir slack electrical); both ECO rounds stopped in the netlist difference (blob_acc clock gates unmapped); readiness passes 47.95% with allowance
eco-gates-01,2026-12-28,94e32a3,clock tree (mended synthesis; netlist differences of both ECOs on its dump; no route),-0.281,-8.717,-0.016,,,2609331,,,run_label close registers keep their names; detail -0.250 TNS -4.033 at 2515637 against -0.286 TNS -2.567 at 2520491 from the old synthesis run alike; tree against layout-01 -0.388 TNS -4.907 at 2609752; ECO 1 maps 49 changed 50 added; ECO 2 maps 6 changed 82 added 24 flops on existing leaves; layout-01 base stops at 25 numbered registers
timing-05,2026-12-28,283c03a,tree (trial on a copy of layout-01's detail placement; new flow/cts.tcl; 8 threads; no sign-off run),-0.280,-3.5,,,,2608050,,47.1,spread at slow 0.608 ns against 0.890; before repair -2.822 TNS -108.8 against -3.013 TNS -463.7; 212 buffers lifted over late gates 9 early-gate buffers 7 launch buffers; no free-root delay
timing-05,2026-12-28,283c03a,global route (same trial; no sign-off run),-1.106,-216.8,-0.052,0,,2625648,91746,47.45,against layout-01 -1.283 TNS -514.9 hold -0.075; worst the ratio divider start path with 0.49 ns skew left; spread 0.995 against 1.312 ns; tree 67982 um2; hold cells 23596 um2; 47.61% with ECO allowance
timing-05,2026-12-28,773a8a5,fix (on a copy of layout-01's trim database; new fix.tcl and port budgets),-0.451,-8.5,0.000,,,,,,hold -0.162 slow -0.114 fast to +0.020 and 0.000; slew pins 3 to 0; setup -0.468 to -0.451
row-update-01,2026-12-28,1ec500f,function (bench lone-latency label-release; unit synthesis of run_cut run_label blob_acc),,,,,,,,,sts_row moves once the row end is applied and blob_acc has finished the commands ahead of it; run_cut's row end hold and row-above limit removed; lone results 6 to 10 cycles after the update in every case (lone_merge_end 171 to 6); 112 openings with 12-pixel runs behind at the core's rate 512 cycles a row without overflow (523 to 571 with overflow before); -5633 um2 -17 flops
function-03,2026-12-28,693e9e2,function (make ci: bench coverage mutants and the case targets),,,,,,,,,bench 16 of 16 row_cycles 512 result_latency 10; coverage 99.34% lines 99.05% branches; mutants 27 of 30 and control 17 of 20; survivors 4 21 22 97 102 109; lone-latency 14 of 14 pass; stretch-rows 8 of 8 fail (listed miss); simulation 47.8 s
stretch-01,2026-12-28,555583d,function (bench coverage mutants stretch-rows lone-latency label-release; unit synthesis of group_fifo run_cut span_fill),,,,,,,,,double words of 17 bits and 51 words in the group FIFO; run_cut takes four unlit groups a cycle and span_fill draws four groups with no crossing a cycle; stretch-rows 8 of 8 pass at 512 cycles a row with at most 51 words (8 of 8 overflowed before); bench 16 of 16 row_cycles 512 result_latency 10; coverage 99.34% lines 99.06% branches; mutants 27 of 30 and control 17 of 20; survivors 4 21 22 97 103 109; +7449 um2 in unit synthesis against a budget of 4000
stretch-01,2026-12-28,74e0b9e,detail placement (make flow-check; cores 0-2 with 8 threads),-0.255,-6.298,,,,2547302,,46.2,floorplan check 46.2% with ECO allowance (cells 1400067 um2) against 45.5% (1364164 um2) for the head on the same machine; changed units +14909 um2 placed and untouched units +20994; worst paths the divider steps (u_div_cx shift to remainder); group FIFO head +0.829 ns
divider-02,2026-12-28,9ded5d8,detail placement (3 threads; also bench lone-latency label-release cases-check equiv divider-check coverage mutants and unit synthesis of blob_match),-0.185,-1.469,-0.663,,,2507839,,45.3,ratio divider takes one step at start and its last in the record's cycle and every radix-4 step takes its signs from comparator trees; unit STA at slow worst divider path 5.204 ns (cy) against 6.541 ns (ratio start now 3.836 ns); blob_match +1474 um2 +15 flops; no cycle added; detail placement start path +2.418 ns against -0.058 ns but step paths within 0.26 ns of failing as at main (main -0.068 ns TNS -0.441 ns on 3 threads); bench 16 of 16 result_latency 10; coverage 99.34% lines 99.05% branches; mutants 27 of 30 and control 17 of 20 with survivors 4 21 22 97 102 109
trial-06,2026-12-28,8500a99,repair (droute and repair on 8 threads by hand; trial; no sign-off run),-0.914,-36.8,+0.010,0,0,2616786,,47.3,detail -0.068 TNS -0.441 at 2511399; cts -0.151 TNS -1.8 (divider steps); groute -1.285 TNS -189.0 at 2613469 no overflow (ratio divider start path); droute 0 violations 0 antenna; repair worst run_label close_label from seen_prev 8.78 ns of data path; launch rule on paths that cross the gate 21 buffers against 17 with the same end slack
divider-03,2026-12-28,45e4be9,detail placement (4 threads; also synthesis STA bench lone-latency cases-check equiv divider-check flow-check flow-early),0.013,0.000,-0.666,,,2506754,,45.3,each radix-4 step is a module of its own that synthesis keeps whole through ABC and flattens after mapping; flat synthesis STA at slow worst divider path 5.472 ns (10.933 to 11.702 ns on divider-02); detail placement every divider path +0.398 ns or better against -0.185 ns (divider-02 at 4 threads) but short of the +1.0 ns target; design area -1085 um2; two syntheses byte-identical and ECO 2 keeps the dividers' names; equiv against main fails on start_shift and start_remainder as on divider-02
trial-07,2026-12-29,8f62c83,global route (trial; no sign-off run),-0.759,-334.1,,0,,2650986,,47.9,stretch-01 and divider-02 merged; detail -0.463 TNS -9.3 at 2538413 floorplan check 46.0%; cts -0.699 TNS -17.4; groute worst g_cy[0] step then cx and run_label close_label -0.710; 48.06% with the ECO allowance at global route so over 48% before routing; ABC -D 7000 or 6500 4356 um2 less synthesized area and 7.0 or 6.0 no change (not placed)
pixdepth-01,2026-12-29,3c30465,detail placement (4 threads; also bench stretch-rows lone-latency label-release cases-check ci-eco proof equiv equiv-bad xcheck pix_fifo_tb unit synthesis and a baseline of 5851404 on the same cores),0.000,0.000,-0.665,,,2491495,83481,45.0,pixel FIFO 16 to 8 beats (the crossing's depth) and group FIFO 51 to 59 words and the head; unit synthesis pix_fifo -34436 um2 group_fifo +8813 um2; floorplan check 45.2% cells 1344260 against 45.6% 1368136 on 5851404 (4 threads) with pix_fifo -44955 and group_fifo +14374 placed and +6705 in untouched units; cases peak at 51 words with the head (partly_lit_5_10_0) and the write side at most 6 of 8 beats outside the overflow burst; bench 16 of 16; K stays 32
mutants-03,2026-12-29,bb5062c,function (bench coverage mutants),,,,,,,,,case cy_bank gives bank 1 a cy divider step where bit 14 decides; catches survivor 8; mutants 27 of 30 and control 17 of 20; survivors 4 22 23 97 103 108 with 22 reasoned unreachable under the reset rule; bench 16 of 16 and rtl_simulation_s 24.8 (make bench)
trial-08,2026-12-29,5851404,repair (tree and routing on 8 threads; trial; no sign-off run),-0.178,-3.3,+0.010,0,0,2625642,,47.5,stretch-01 divider-03 and the launch rule on crossing paths; detail -0.026 TNS -0.2 at 2515370 floorplan check 45.6%; cts -0.009; groute -0.395 TNS -52.0 at 2622986 (47.56% with the ECO allowance) no overflow worst run_label close registers clocked 0.42 ns before their launch; droute 0 violations 2 antenna cleared by the repair; repair worst close_row[15]; a tree rule for free registers ahead of their launch tried on 4 threads and not kept (-0.088 at the tree stage and no loads found for escaped names)
trial-09b,2026-12-30,76554a8,global route (3 threads; control; no sign-off run),-0.854,-443.8,+0.014,0,,2595342,,46.9,the same figures as layout-03 at detail placement (+0.019) the tree (-0.134 TNS -1.0) and global route at 3 threads against layout-03's 8 and 12; 1307 of 1640 failing endpoints in span_fill at the map words
trial-09,2026-12-30,0aac688,global route (3 threads; trial; no sign-off run),-0.262,-23.5,-0.095,0,,2597047,,46.9,span_fill pixel tests as ANDs of constant offset compares; synthesis 2735774 um2 against 2773889; detail -0.256 TNS -7.1; cts -0.037; span_fill 165 failing endpoints at -0.262; xsort 70 at -0.169; run_label 30 at -0.248
trial-10,2026-12-30,ff60725,global route (3 threads; trial; no sign-off run),-0.493,-15.4,-0.089,0,,2610995,,47.2,trial-09 and the 0-or-1 count tests from prefix sums; synthesis 2733627 um2; detail -0.186 TNS -0.2; cts -0.011; span_fill 27 failing endpoints at -0.282; worst blob_match cx divider -0.493 (3 endpoints) then xsort 102 at -0.432
layout-03,2026-12-30,76554a8,sign-off (make signoff from an empty build folder),-0.263,-5.35,+0.012,0,0,1460260,68859,47.28,SIGNOFF FAIL for the base with 25 passed (setup -0.263 func at span_fill map words and -0.191 shift at rst_core_n's bound; faults on the stale slow_row patch; power 38.50 mW ir 0.115% electrical passed under stale pending rows); ECO 2 to GDS 77 changed 0 moved and SIGNOFF FAIL 24 passed (clock slew 259 ps at its new flops' leaves and frozen exception names besides); ECO 1 round stopped in its repair on replace_cell (STA-0116); readiness 0.879 ns 49.1% 47.28% with both ECOs and the allowance
layout-04,2026-12-30,fb977ec,sign-off (make signoff from an empty build folder; clone moved to 0504115 and 89e9b50),+0.108,0.0,+0.010,0,0,1470889,68780,47.47,SIGNOFF FAIL for the base with 29 passed (rtl: 935 of 11172 registers not proved against the RTL; outputs clocks resets and macros proved); shift +1.293; power 39.02 mW ir 0.103% port skew 0.477 ns; groute -0.493 TNS -15.4; ECO 2 to GDS 78 added 9 removed 0 moved with 18 electrical pins repaired and sign-off not ended; ECO 1 repair stopped on EST-0104 then +0.074 after the resize mend with 79 added 49 removed 1 resized; readiness 0.565 ns 54.8% 47.47%
layout-05,2026-12-31,4008623,sign-off (make signoff from an empty build folder; stopped before its end),+0.048,0.0,+0.002,0,0,1449181,68409,46.93,SIGNOFF FAIL for the base with 29 passed (rtl: 888 of 11196 registers not paired with the RTL and 13 RTL registers with no partner; outputs clocks resets and macros proved); shift +0.634 after the fix stage mended -0.743; power 38.62 mW ir 0.101% port skew 0.397 ns clock slew 79.8 ps; groute -0.337 TNS -27.0; ECO 2 to GDS 110 added 9 removed 3 resized 2 moved and its sign-off run stopped with none failed; ECO 1 round stopped in its fix stage; power-up failed on its build time-out
rtl-01,2026-12-31,270b91f,global route (trial; no sign-off run),-0.553,-32.261,+0.011,0,,2602354,,47,synthesis keeps merged registers apart (11088 flops; 138006 cells; 2739332 um2); rtl check passes on the scan-stitched database with the final port net names (6 of 6 in 106 s) where 4008623 left 13 RTL registers without partner; detail -0.205 TNS -2.86; cts -0.529 TNS -9.37; worst run_label seen_cur[234] into close_valid and close_row
