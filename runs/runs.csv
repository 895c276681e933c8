run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,logic_area_um2,note
synth_1,4657b45,synthesis,,,,,,852012,"58,785 logic cells, 8,151 flops, 59,455 synthesis buffers; ABC area script"
place_1,852494b,global placement,-2.797,-617.287,-0.302,137488 (20 rounds),,1027745,"plan's die 3.54 x 2.36 mm, utilization 61.0% at the floorplan; ideal clocks"
place_1,852494b,repair,-0.184,-0.559,-0.264,,,,"repair_design and repair_timing at the slow corner"
place_1,852494b,detailed placement,-0.180,-0.516,-0.266,,,1153672,"utilization 63.7% after repair; hold waits for the clock tree"
ci_1,f9e0f15,global placement (CI),,,,,,,".ci/run on a clean checkout: 6 of 6 steps passed in 33 min, 8 threads"
place_2,7517b05+,global placement,-0.151,-2.439,-0.308,37709,,1027745,"experiment: core 3.05 x 1.78 mm for 52% utilization in a scratch build; 20 rip-up rounds"
place_2,7517b05+,repair,0.023,0.000,-0.276,,,,"capture cones of the SRAM outputs in 40 um regions at the pins"
place_2,7517b05+,detailed placement,0.043,0.000,-0.276,123289,,,"overflow with 20 rip-up rounds; engine channels and the row of T7 H2 H3"
place_3,7517b05+,global placement,-2.848,-461.966,-0.292,,,1029476,"clean make place on the plan's die, utilization 61.0%"
place_3,7517b05+,repair,-1.088,-5.274,-0.288,,,,"worst path u_covariance.read_address to count_full, 35 logic levels"
place_3,7517b05+,detailed placement,-1.078,-7.048,-0.288,29329,,1153494,"10 rip-up rounds; utilization 63.7% after repair"
place_4,135efcd,global placement,-0.131,-0.135,-0.293,,,,"two engine bands; core 3.198 x 1.705 mm, utilization 52.1% at the floorplan"
place_4,135efcd,repair,-0.024,-0.024,-0.275,,,,"worst path u_coef_update.mu to operand_d"
place_4,135efcd,detailed placement,0.007,0.000,-0.285,500,,1160439,"10 rip-up rounds; utilization 54.2% after repair"
place_5,81bc6dc,detailed placement,-0.013,-0.030,-0.283,123,,,"groups rebalanced; 10 rip-up rounds"
place_5,81bc6dc,scan chains,-0.068,-0.252,-0.264,,,,"8 chains of 1,027 to 1,065 flops, 3 lockup latches, 389 hop buffers"
cts_5,9bd1a4f,clock tree (one corner per mode),-0.238,,0.012,,,1254563,"func slow -0.238 on clk to clk_div2; capture slow -0.057; shift +5.387; 1,151 hold buffers (1.5% of cell area)"
route_5,08879f6,global route,,,,102 (30 rounds),,,"3,236 diodes at SRAM pins; antenna repair 537 to 1 violation with jumpers and 535 diodes"
route_5,08879f6,detailed route (unfinished),,,,,13 at iteration 45,,"SRAM pin fields of T4 to T7 and the MX history row; 433 SRAM pins off the routing grid"
ci_6,d8444aa,global placement (CI),,,,,,,".ci/run on a clean checkout with an empty HOME: 6 of 6 steps in 17 min, 6 threads"
place_6,310e1de,detailed placement,0.049,0.000,-0.272,110 (10 rounds),,,"SRAM pins on Metal3 tracks, rows cut 4 um in front of the pins; utilization 54% after repair"
place_6,310e1de,scan chains,-0.053,-0.081,-0.257,,,,"chains 1,027 to 1,065 flops as in place_5"
cts_6,310e1de,clock tree and fast hold stage (one corner per mode),-0.029,-0.040,0.051,,,,"divider clocked early (clk_div2 0.73 ns after the group mean, was 1.7); 21 pad repeaters; capture -0.005, shift +1.461; 844 hold buffers (1.0% of cell area)"
ci_7,ba764ec,global placement (CI),,,,,,,".ci/run on a clean checkout with an empty HOME: 6 of 6 steps in 18.7 min, 6 threads (function 580 s, flow 426 s, early 99 s)"
place_7,d1a8a5a,detailed placement,0.032,0.000,-0.284,,,,"pad rings on the supplies; the congestion estimate stopped in FastRoute (GRT-0228) and is not counted"
place_7,d1a8a5a,scan chains,-0.040,-0.088,-0.262,,,,"chains 1,027 to 1,065 flops"
cts_7,a06048a,clock tree and fast hold stage (one corner per mode),-0.868,-5.738,0.052,,,,"pad-pin port budgets: func slow misses on scan_in into SCD behind the input hold delay cells; capture +0.473, shift +1.281; 933 hold buffers"
route_7,f71f885,global route (two corners),-14.131,,-4.300,124 (30 rounds),,,"global-route parasitics; 6 threads; antenna repair 543 to 0 (799 jumpers, 594 diodes)"
route_7,f71f885,detailed route,,,,,8 at iteration 40,,"first pass; 154 antenna nets; violations in the 2 um gap between the back-to-back middle macro rows"
signoff_7,f71f885,sign-off (partial),-17.044,,-1.743,124,0 (router check),,"route_7 without the ECO; shift IR 0.146% at 43.9 mW; drc and lvs not reported"
route_8,8a6feb8,global route (two corners),-0.428,,-4.276,102 (30 rounds),,,"two passages through the middle rows; -3.637 ns before the repair on global-route parasitics (468 buffers in 314 nets); 8 threads"
route_8,8a6feb8,detailed route,,,,,0,,"138 antenna nets after the first pass, 14 after one round; 62 min"
eco_8,8a6feb8,ECO on route_8 (slow corner; extracted),-0.836,,0.021,,1 (40 iterations),,"-2.522 ns before; setup estimated on changed nets; every wire routed again from its guides; 6 antenna nets"
signoff_8,8a6feb8,sign-off (partial),-2.515,-748.4,-1.845,102,0 (router check),,"func slow setup and hold; route_8 without the ECO; worst hold -2.296 ns in capture and shift; electrical 304 slew and 164 capacitance pins; 14 antenna nets; shift 43.8 mW, IR 0.134%; func IR 0.32%; drc, lvs, mutants not reported"
eco_8,8a6feb8,sign-off of the ECO (slack to ir only),-3.007,-889.3,-0.010,,1 (router check),,"func slow setup and hold; worst hold -1.051 ns (capture fast, ring_cs); 155 slew and 97 capacitance pins; 6 antenna nets; func workload 87.5 mW, IR 0.315%"
route_9,de2f5bd,global route (unfinished),-3.325,,,190 (30 rounds),,,"before repair, two corners; repair_design changed nothing; setup repair still running when the session ended; clk pad drove 0.78 pF across the middle rows"
route_10,de2f5bd+,global route (two corners),-1.734,,,192 (30 rounds),,,"clock pads buffered at the core edge; -3.546 ns before repair; group gate 3 drove 0.63 pF (3.8 ns slew)"
route_10,de2f5bd+,detailed route,-4.802,-950.7,-1.434,,0,,"extracted (mode_report): shift setup -3.312, capture hold -3.078 ns fast; 142 antenna nets, 15 after one round"
route_11,532e212,global route (two corners),-0.688,,,186 (30 rounds),,,"buffers at the group gates and test muxes; tree on Metal5 to TopMetal2; -2.069 ns before repair"
route_11,532e212,detailed route,-2.820,-494.8,-1.297,,0,,"extracted (mode_report): shift setup +0.500, capture hold -2.537, shift hold -1.488 ns fast; 139 antenna nets, 13 after one round"
signoff_11,532e212,sign-off (partial),-2.820,-494.8,-1.752,186,2 (routing check),,"func slow setup and hold; capture removal -3.617 ns slow; 146 slew and 141 capacitance pins; 13 antenna nets; lvs passed; drc failed at the flush middle SRAM rows (M2.b, M4.b, NW.b1), TM2.bR, Pad.fR and fill density; shift 43.8 mW, IR 0.134%; BIST 98.8 mW, IR 0.353%; faults, goals, record not reported"
route_12,5c9b861+,detailed route (trial),-1.828,-57.3,-1.368,186 (30 rounds),0,,"global-route repair at 1.5 times the layer capacitance (379 buffers, 840 upsized); extracted (mode_report): shift setup -0.123, capture hold -2.614 ns fast; 133 antenna nets, 6 after one round; not signed off"
route_13,539eed8+,global route (two corners; stopped),,,,161 (30 rounds),,,"route_11 hold database with the repair at 1.5 times the layer capacitance; -5.592 ns before repair, -3.519 ns after repair_design; stopped for the grid change"
route_14,fc6f381,global route (two corners),-1.013,,0.040,0 (30 rounds),,,"middle rows 3 um apart; TopMetal1 straps 4 um, TopMetal2 4.8 um; -3.656 ns before repair; hold repaired on the global route (flow constraints, -0.174 to +0.040 ns fast); 957 hold buffers"
route_14,fc6f381,detailed route,-1.243,-64.9,-0.195,0,0,,"extracted (mode_report): capture setup +2.325, shift setup +1.276 ns slow; capture hold -1.326, shift hold -0.799 ns fast; 87 antenna nets, 9, 1, 0 after three rounds"
signoff_14,fc6f381,sign-off (run of record),-1.243,-64.8,-1.998,0,57 (drc check; fill density),,"func hold -0.195 ns fast; capture removal -1.998 ns slow (ring_rst_n); capture and shift hold -1.210 ns slow; 24 slew and 56 capacitance pins; port skew 1.617 ns; drc fill density only (56 windows and M2.j); lvs, antenna, routing passed; func 85.9 mW IR 0.471%; shift 42.6 mW 0.196%; BIST 95.9 mW 0.516%; runs/signoff.csv written"
eco_14,fc6f381+,fast-corner hold ECO (trial),-1.156,-55.0,-0.033,,0,,"extracted (mode_report): capture hold -0.002, shift hold +0.035 ns fast; capture setup -0.866 ns slow; 1,764 nets repaired, all nets routed again; 3 antenna nets after one round"
drc_15,62796f6,drc and lvs (--only),,,,,"209,802 (MxFil.a2)",,"own metal fill at 0.42 um; the 1 um pass overlapped the 2 um squares (fill arrays read back by their first element); lvs passed"
drc_16,59bc2d0,drc and lvs (--only),,,,,1 (M2.j),,"own metal fill fixed; Metal2 global density 33.80% against 35%; every window and every other rule passed; lvs 26 of 26 passed"
drc_17,0b8d7c9,drc (--only),,,,,0,,"Metal2 tiles cut from what the fill squares leave (78,999 tiles, 2.45% of the die) on route_14's GDS; every DRC item passed, M2.j included; lvs not run again"
route_16,f53667e,detailed route,-0.562,-32.0,-0.215,0 (global route),0,,"from route_14's scan database; repair_design at 25% slew and 30% capacitance margins with a 600 um bound; capture hold repaired at the global route; 1,734 hold buffers; extracted (mode_report): capture setup +0.205, shift +1.827 ns slow; capture hold -0.383, shift hold -0.743 ns fast; 74 antenna nets, 0 after one round"
eco_16,36966e1,ECO in the chain (slow then fast session),-2.358,-114.4,0.047,,0,,"extracted (mode_report): capture setup +0.207, shift +0.096 ns slow; capture hold +0.062, shift +0.085 ns fast; 16 delay cells on smp_frame for capture hold from the falling edge (constraint reverted in 6c6d994); 43 antenna nets, 0 after one round"
signoff_16,36966e1,sign-off,-2.385,-113.7,0.062,0,0,,"every hold and removal item passed; func setup only on smp_frame into the FIFO entries (106 endpoints); 1 slew and 4 capacitance pins on g_mem[9]; port skew capture 2.021 ns slow, shift 1.390 ns (ring tree); drc 3 of 3 passed; lvs not reported (session ended); runs/signoff.csv written"
eco_17,6c6d994,ECO in the chain (stopped),,,,,,,"route_16's route with the capture sample inputs from the rising edge and shift's data inputs held at 0: slow session func setup -0.562 to +0.063 and capture hold +0.020 ns by estimate, fast session func hold +0.057, capture +0.053, shift +0.054 ns by estimate, 1,213 nets changed, route 0 violations; stopped by the end of the session during the antenna round"
route_18,6c6d994,detailed route (chain from synthesis),-0.826,,0.150,0,0,,"global-route figures (scaled C): setup -3.638 before repair, -2.163 after repair_design, -0.826 after repair_timing; flow hold +0.150 / +0.286 and capture hold +0.150 / +0.286 fast / slow after repair; 73 antenna nets, 0 after one round"
eco_18,6c6d994,ECO in the chain (slow then fast session),,,,,0,,"extracted before the ECO: func setup -0.643, capture hold +0.156 ns slow; by estimate after: func setup +0.030 (92 nets), func hold +0.055, capture hold +0.053, shift hold +0.053 ns fast (220 nets); 25 antenna nets, 0 after one round"
signoff_18,6c6d994,sign-off (run of record),0.022,0.0,0.046,0,0,,"every slack item passed in func, capture and shift at every corner (func setup +0.056, capture recovery +0.022 slow; hold +0.046 fast); 2 slew and 6 capacitance pins on SRAM pins of g_mem[9] and g_mem[10]; capture port skew 1.415 ns slow (ring); drc 3 of 3, lvs 26 of 26; func 86.0 mW IR 0.472%; shift 43.4 mW 0.201%; BIST 96.0 mW 0.517%; runs/signoff.csv written"
route_19,6c6d994+,global route (trial; stopped in detailed route),-0.965,,0.140,0,,,"route_18 scan database; clock tree with obstruction awareness on: ring tree detours moved (clknet_5_0_0 593 um half-perimeter against 2,585 um of guides), ring arrivals 1.770 to 2.483 ns against 1.803 to 2.629 on route_18, clk latest 3.906 against 3.561 ns; not kept"
eco_20,6c6d994+,ECO trial with buffers at far SRAM pins; sign-off stopped after slack and electrical,-0.013,,,,,,"route_18 route; 52 read data pins and 78 input pins buffered at the pin in the slow session (752 nets changed); signoff_20: slew pins 2 to 0, capacitance pins 6 to 2 (g_mem[10] A_DOUT[60] 89.8 fF, route detour), func setup +0.056 to -0.013 ns slow; not kept"
route_21,d4308a9+,clock tree and global route (trial; unfinished),,,,0,,,"ring clock test mux fed from group 3's gate through its own buffer (first try: from the root net, which slowed group 3 to 3.245 ns mean, 1.536 ns skew at estimates); GR setup -4.154 ns before repair against -3.638 on route_18 (paths not read; likely the core-to-ring paths through the mux, which the flow constraints time at the core period); stopped in repair_design; not kept"
route_22,f501853..193194d,placement to global route (trial build t1),-0.929,,,0,,,"pin cells at their SRAM pins (every pin within 77.8 um after placement, against up to 831.5 um in route_18); first placement with the ring moved east overflowed (37,298, 15.2 m); second global placement with the pin cells held: HPWL 5.84 m, GR overflow 0; setup -0.556 after repair, -0.700 after the tree, -0.929 after GR repair; capture probe at the tree: FIFO entries 0.968 ns after the mean (1.180 on route_18)"
cts_22,47bddbb-,clock tree (trial build t2),,,,,,,"a root buffer per side of the middle rows for the ring's sinks: ring tree 2.250 ns against 1.468; not kept"
route_23,b410944,layout chain of signoff_23 and signoff_24,-0.929,,,0,0,,"repeats route_22 to the global route; detailed route 0 violations, 0 antenna nets"
eco_23,b410944,ECO on route_23,-0.632,,,,0,,"slow session could not undo rebuffer chains (13 X1 and 5 X16 in series on the worst path)"
signoff_23,b410944,sign-off (full make signoff),-0.799,,0.036,0,0,,"SIGNOFF FAIL: slack (func -0.799, capture -0.457 scan_in[6]), electrical (one X1 inverter 338 fF), clocks (capture port skew 1.337 ns, the divider flop early, 1 of 2,204); no SRAM pin over; IR 0.332/0.144/0.362%; mutants 30/30 and 20/20; bist-final build stopped on a compiler bus error under load, passed alone"
eco_24,5795675,ECO on route_23 with short rebuffer chains removed,0.046,,,,0,,"55 chained rebuffer cells removed in the slow session; func setup -0.106 before the repair, +0.046 after (estimates)"
signoff_24,97900ad,sign-off (run of record; layout to the route at b410944 and ECO at 5795675),-0.441,-0.524,-0.013,0,0,,"SIGNOFF FAIL on slack (func -0.041 ns on 2, capture -0.441 ns on scan_in[6], capture and shift hold -0.013 ns fast on 1), electrical (one X1 inverter 330 fF) and clocks (capture port skew 1.332 ns, the divider flop early, 1 of 2,204); no SRAM pin over; IR 0.332/0.144/0.362%; 1,896 hold buffers (2.3%); mutants 30/30 and 20/20; bist-final stopped on a compiler bus error under load and passed alone"
cts_25,efbfd94,clock tree trial on route_23's scan database (build t3),-0.718,-11.164,,,,,"divider floor: eight nets measured 1.553 to 2.375 ns, kept 2.024 ns (group mean 2.715); clk_div2 registers at 3.423 ns; capture setup +0.796 at the tree with scan_in held in capture"
eco_25,78126a8,electrical pass trial on signoff_24's ECO database (build t3e),,,,,0,,"found _161134_ at 330 fF besides 46 pad pins; repair_design added one buffer, full route 73 min at 4 threads, 0 violations after two antenna rounds; the inverter then read 340 fF"
eco_25b,700a12b,electrical pass trial on eco_25 without routing (build t3e),,,,,,,"_161134_ resized from sg13g2_inv_1 to sg13g2_inv_2; 2 nets to route again"
route_25,efbfd94,layout chain of signoff_25 from an empty build (8 threads),-1.337,,,0,0,,"global route -3.499 before repair, -1.337 after (clk_div2 into the event counters, read with both corners loaded); detailed route 0 violations, 87 antenna nets, 0 after one round"
eco_26,700a12b,ECO on route_25 (slow and fast sessions and the electrical pass),0.130,,,,0,,"108 chained rebuffer cells removed; func setup -0.529 before the slow repair, +0.130 after (estimates); fast hold func/capture/shift +0.057/+0.101/+0.103 (estimates); electrical pass resized _194921_ (310 fF) to inv_2 and routed again: 0 violations, 0 antenna nets"
signoff_25,34b844e,sign-off (run of record; layout from an empty build at 9017ae4/efbfd94/700a12b),-0.241,-0.241,0.070,0,0,,"SIGNOFF FAIL on one design item: func setup -0.241 ns slow on 1 of 19,028 endpoints (host access t_addr[3] to t_addr[1]); clocks and electrical failed only on stale pending rows (capture port skew 1.180 ns, 0 of 2,198 over; no pin over a limit); hold +0.070 fast; IR 0.332/0.147/0.362%; mutants 30/30 and 20/20; every own check passed, bist-final included"
eco_27,fb3c93d,trial: setup repair by resizing in the electrical session on eco_26's final database (build t4; change not kept),-0.225,,,,,,"no pin over a limit on the final route; func setup -0.241 before, -0.225 after (3 cells up, estimates); stopped before its route"
cts_27,253fd49,clock tree trial with the slow corner alone on route_25's scan database (build h_grt/tree),-0.718,-11.161,,,,,"tree, divider (2.024 ns) and SRAM leads as in route_25; slow hold repair 980 buffers to +0.051 ns; 4_2_hold then 189 fast-corner buffers (flow -0.472 ns before), 1,227 hold buffers in all"
grt_27,253fd49,global route trial: slow session on route_25's hold database (build h_grt; script before df1293b's fixes; stopped on EST-0005 before its hold repair),-0.546,,,0,,,"-3.504 before repair, -2.690 after repair_design, -0.546 after repair_timing on t_addr[2] to t_addr[1] (sign-off +0.424 there); 381 buffers, 761 resized; route_25 read -1.337 on a clk_div2 crossing that sign-off reads at +0.674"
grt_27b,df1293b,global route trial: both sessions with GRT_REPAIR=0 on route_25's hold database (build h_grt/plumb),,,0.071,0,,,"slow hold +0.158 flow, +0.153 capture (21 buffers); fast hold -0.167/-0.169 to +0.071 (RSZ-0064, 561 buffers); GRT-0183 on the incremental route, every net routed again; 444 antenna violations to 0"
eco_28,07b95e8,trial: incremental detailed route of 175 host access nets on eco_26's fast-session database without extraction first (build x18),,,,,0,,"no DRT-1010; 815 s at 4 threads; 125 nets' wires changed, the other 86,425 kept exactly"
eco_29,07b95e8,trial: the same route after an extraction in the ECO session (build x18; script of 7f89b44 before its separate extraction),,,,,,,"DRT-1010 on 88 nets: extraction rewrites the wires it reads; flow/extract.tcl extracts a copy in its own session"
eco_30,07b95e8,trial: slow and fast ECO sessions with incremental routes from route_25's detailed route (build x18; script of 7f89b44 before its brace fix),0.101,,0.019,,0,,"108 chained rebuffers removed; func -0.529 before, +0.101 after (estimates); fast session routed 356 nets, 419 wires changed, 0 violations, 3 antenna nets to 0; hold after route and extraction +0.019/+0.019/+0.049 func/capture/shift; stopped on a stray brace before writing"
eco_31,7f89b44,trial: final slow session on eco_26's fast-session database (build x18),0.109,,,,0,,"electrical: _194921_ to inv_2, 2 wires changed; round 1 func -0.315 (own extraction), six repeaters after X1 drivers (the xor2 _118656_ among them), 85 wires changed, 0 violations; round 2 func +0.109, capture +0.575"
eco_32,7f89b44,trial: final fast session on signoff_25's final database (build x18),,,0.052,,,,"func/capture/shift hold +0.052/+0.070/+0.105; nothing to repair; 2 minutes"
eco_33,3f8c921,trial: final fast session on eco_31's database (build x18),,,0.055,,,,"func/capture/shift hold +0.055/+0.074/+0.109; nothing to repair"
route_26,6dfc47a,layout chain of signoff_26 from an empty build (10 threads),-1.060,,0.150,0,0,,"global route setup session at the slow corner: -4.017 before repair, -1.962 after repair_design (3,803 buffers), -1.060 after repair_timing (host access t_addr[3] into g_mem[3] a_din_q); slow hold +0.154 (166 cells); fast hold session +0.150 (914 cells), GRT-0183 then every net routed again; detailed route 26 min, 0 violations, 0 antenna nets"
eco_34,6dfc47a,ECO of signoff_26 (incremental routes and the final sessions),-1.286,,0.021,,0,,"slow: 91 chained rebuffers removed, func -2.421 extracted to -0.123 estimated; fast: hold -0.249/-0.278 to +0.051, 1,059 wires changed, routed hold +0.024; final: two inverters to inv_2, func -1.512/-1.354/-1.286/-1.286 over four rounds (28 repeaters, 7 resized), stopped on no gain; hold session +0.021, nothing to repair"
signoff_26,6dfc47a,sign-off (clean run from an empty build; every stage and the sign-off at one commit),-1.286,-7.388,0.021,0,0,,"SIGNOFF FAIL on slack (func setup -1.286 slow on 15 endpoints, through three delay cells from the one-corner fast session) and clocks (capture port skew 1.482 against 1.2, 60 of 2,198 over, ring cfg_shadow_q[7]); 28 checks passed; shift and BIST variants and every own check passed; hold buffers 2,417 (2.9%); IR 0.332% at 86.5 mW"
grt_28,a768982,trial: the global route's hold session with both corners loaded on route_26's setup database (build x18),,,0.150,,,,"flow -0.652 and capture -0.161 fast to +0.150, crossings and event port aside; 2,295 hold cells against 2,306 with the fast corner alone; GRT-0183 then every net routed again"
eco_35,a768982,trial: fast session with the slow corner loaded and the final session on route_26's slow-session database (build x18),0.070,,0.028,,0,,"fast: 511 cells changed, routed hold +0.028; final: func -0.545 in round 1 (19 repeaters, 5 resized), +0.003 in round 2, +0.070 in round 3 and stopped at the margin (against -1.512/-1.354/-1.286 in eco_34); last fast session +0.029 hold in every mode, nothing to repair"
grt_29,3260bb2,"probe: five global routes of signoff_26's 4_2_hold database with other layer ranges (no repair, 4 threads)",,,,0,,,"clock nets with guides over twice their half perimeter plus 300 um: 18 (flow layers), 16 (signals to TopMetal1), 13 (clocks Metal4 up), 11 (clocks Metal2 up), 19 (signals to Metal5); TopMetal1 use 6.3% (3.4% without signals); capture port skew of signoff_26 traced to clknet_1_0_1_u_core.g_mem[13].u_bist.clk at 0.504 pF against 0.120 pF in signoff_25"
grt_30,c78f57b,"probe: signoff_26's 4_2_hold database routed in two passes, the clock nets first (4 threads)",,,,0,,,"capture register clock arrivals on the global route, slow: latest less mean 0.291 ns (1.337 with every net at once), ring latest 2.913 ns (4.333); clock nets with guides over 2 x HPWL + 300 um: 4 (18); wire 8.799 m (8.871)"
grt_31,56f3f28,"smoke run: the hold session (global_route_hold.tcl) on signoff_26's setup database, 2 threads (build x27)",,,0.150,0,,,"GRT-0183 on the hold nets, every net routed again, antenna repair, fill, then the clock nets first (1,822) and the others (84,913); largest clock-guide excess 552 um (3,453 in signoff_26); capture clock arrivals on the global route, slow: 0.583 to 2.905 ns, latest less mean 0.284 ns"
route_27,56f3f28,layout chain of signoff_27 from an empty build (14 threads),-1.060,,0.150,0,0,,"global route setup session as route_26 (-4.017 before repair, -1.060 after, 1,392 hold cells); hold session flow -0.652 and capture -0.161 fast to +0.150 (2,295 hold cells), GRT-0183 then every net routed again, antenna repair, then the clock nets first (1,822) and the others (84,913); detailed route 33 min, 0 violations, 253 antenna nets to 0 in two rounds"
eco_36,56f3f28,ECO of signoff_27,-0.013,,0.089,,0,,"slow: 91 rebuffers removed, func -1.942 extracted to +0.035 estimated; fast: hold +0.117 func and +0.088 capture and shift, nothing to repair, 300 wires changed; final: func -0.328, -0.052, -0.013 in rounds 1 to 3 (11 repeaters, 2 resized), stopped with no stage to mend on a path through eight delay cells; hold session +0.098/+0.089/+0.089, nothing to repair"
signoff_27,56f3f28,sign-off (clean run from an empty build; every stage and the sign-off at one commit),-0.013,-0.013,,0,0,,"no verdict: the main run was stopped by the machine running out of memory with the release run and make views beside it; judged before that: slack failed (func setup -0.01259 slow on 1 of 19,030 endpoints), gatesim failed (BIST netlist test without a verdict in 20 min under load), clocks passed (capture port skew closed) and 20 other checks passed; rtl, mutants, power, lvs, ir, drc, goals and faults not judged; own steps passed"
swap_36,56f3f28,probe: one delay cell on eco_36's failing path taken one size down (no route),0.156,,0.117,,,,"hold65116 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1: func setup +0.156 slow, func hold +0.117 fast on the same extracted wires; capture and shift hold not timed"
swap_37,7c91f63,trial: the final and hold ECO sessions again on eco_36's final database with the delay-cell swaps (8 threads),0.096,,0.089,,0,,"final session: func -0.013 slow, nothing to mend, 7 swaps listed (gains +0.096 to +0.320); hold session took hold64192 sd3 to sd2 (own hold +0.999 fast in func, capture and shift), 2 nets routed, 0 violations; hold +0.098/+0.089/+0.089 fast; a slow session after it read func +0.096, capture +0.436"
route_28,7c91f63,layout chain of signoff_28 from an empty build (14 threads),-1.060,,0.150,0,0,,"same as route_27 figure for figure (no input of these stages changed): global route func -4.017 before repair, -1.060 after; hold session +0.150 fast; GRT-0183, every net again, clock nets first; detailed route 0 violations, 253 antenna nets to 0 in two rounds"
eco_37,7c91f63,ECO of signoff_28,0.096,,0.089,,0,,"slow, fast and final sessions as eco_36 (final: -0.328, -0.052, -0.013 in rounds 1 to 3, no stage to mend); final session listed 7 delay-cell swaps; hold session took hold64192 sd3 to sd2 (own hold +0.999 fast in every mode), 2 nets routed, 0 violations; hold +0.098/+0.089/+0.089 fast"
signoff_28,7c91f63,sign-off (clean run from an empty build; every stage and the sign-off at one commit),0.096,0,0.089,0,0,,"SIGNOFF PASS: 30 checks passed, pending empty; func setup +0.096 slow (write_macro[1] into g_mem[9] a_din_q[11]), capture +1.399, shift +1.646; hold +0.089 fast (capture, shift); capture port skew 0.996 ns; IR 0.332% at 86.2 mW; shift and BIST variants and every own step passed"
probe29,f214c95,probe: the clock-first global route from the saved database before it in a new session (14 threads),,,,0,,,"in the hold session of the run at a189bbd FastRoute stopped on the clock-first route with GRT-0172 at gcell (271, 191) for every seed, and with GRT-0171 with diodes alone; from the saved database in a new session it routed 1,872 clock nets, then 84,689 others, 0 overflow"
route_29,f214c95,trial layout chain of the RTL repairs (stages to the global route's setup session at a189bbd; 14 threads),-0.101,,0.150,0,0,,"global route func -3.895 before repair, -0.680 after repair_design, -0.101 after repair_timing; hold session +0.150 fast; clock-first route in its own session (1,872 clock nets, then 84,689 others, 0 overflow); detailed route 0 violations, 239 antenna nets to 0 in two rounds"
eco_38,f214c95,ECO of trial signoff_29,0.100,,0.084,,0,,"slow session: func -0.543 extracted, +0.113 on the estimates of 137 changed nets; fast session: one hold buffer (capture +0.027 to +0.085), 193 nets' wires changed, 0 violations; final session: 2 pins mended, func +0.100 and capture +0.552 in round 1, no swap; hold session: +0.090/+0.084/+0.084 fast, nothing to repair"
signoff_29,f214c95,trial sign-off of the RTL repairs (not one run at one commit: stages to the global route's setup session built at a189bbd),0.100,0,0.084,0,0,,"SIGNOFF PASS: 30 checks passed, pending empty; func setup +0.100 slow (g_mem[11] owner_q to a_wen_q), capture +2.087, recovery +0.552, shift +1.667; hold +0.084 fast (capture, shift); capture port skew 1.062 ns; IR 0.329% at 87.3 mW; 2,119 hold buffers (2.6%); shift and BIST variants and every own step passed"
signoff_29_release,f214c95,release run on trial signoff_29's build (11 jobs),0.100,0,0.084,0,0,,"SIGNOFF PASS: 31 checks passed, record 23 of 23 against the trial's own figures (that build's copy of runs/signoff.csv, not committed); 19:29 to 20:08"
route_30,ee8bc11,layout chain of signoff_30 from an empty build (14 threads),-0.101,,0.150,0,0,,"repeats route_29 stage for stage (every flow: line equal but folder names and the tree stage's run time); global route func -3.895 before repair, -0.101 after; clock-first route in its own session, 0 overflow; detailed route 0 violations, 0 antenna nets after two rounds; 1 h 32 min to the GDS"
eco_39,ee8bc11,ECO of signoff_30,0.100,,0.084,,0,,"as eco_38: slow session +0.113 on the estimates of 137 changed nets; one hold buffer in the fast session; final session met the margin in round 1 (func +0.100, capture +0.552), no swap; hold session +0.090/+0.084/+0.084 fast, nothing to repair; final netlist byte for byte the trial's"
signoff_30,ee8bc11,sign-off (run of record of release 1.1: clean run from an empty build; every stage and the sign-off at one commit),0.100,0,0.084,0,0,,"SIGNOFF PASS: 30 checks passed, pending empty; func setup +0.100 slow (g_mem[11] owner_q to a_wen_q), capture +2.087, recovery +0.552, shift +1.667; hold +0.084 fast (capture, shift); capture port skew 1.062 ns; IR 0.329% at 87.3 mW; 2,119 hold buffers (2.6%); shift and BIST variants and every own step passed; bench runs 50 s"
signoff_30_release,ee8bc11,release run on signoff_30's build (11 jobs),0.100,0,0.084,0,0,,"SIGNOFF PASS: 31 checks passed, record 23 of 23 equal to runs/signoff.csv; 22:55 to 23:50; make views (7 min 35 s, every view read back) and make views-fault beside it"
route_31,55ab245,layout chain of signoff_31 from an empty build (14 threads),-0.624,,0.150,0,0,,"ring reset repair; global route func -4.134 before repair, -0.624 after (engine 0 final_template to refine_go); detailed route 0 violations, 246 antenna nets, 0 after two rounds; 2 h 28 min to the GDS"
eco_40,55ab245,ECO of signoff_31,0.063,,0.101,,0,,"slow session -3.104 on the extracted wires (a nor3_2 driving 0.472 pF toward SRAM 3's write data), -2.159 on the estimates of 2,244 changed nets; final session rounds -2.632, -0.141, +0.063 (72 and 14 repeaters); hold session +0.109/+0.101/+0.101 fast, nothing to repair; one o21ai_1 net left at 2.883 ns slew"
signoff_31,55ab245,sign-off of route_31/eco_40 (run from an empty build),0.063,,,0,0,,"FAIL: electrical 25 of 28, five pins of net _048145_ at 2.883 ns slew against 2.507 (func, capture, shift); every other check that ended passed; lvs, goals and faults stopped unfinished at 05:25"
eco_41,d6aa060,slew ECO stage 5_5_eco_slew on eco_40's database (14 threads),0.073,,,,0,,"one sg13g2_buf_8 beside _126928_; 4 cells added or moved, 8 nets routed, 0 violations, 0 antenna nets; 0 pins over a limit after; func +0.073, capture +0.319, shift +1.563 slow on its extraction"
signoff_32,d6aa060,sign-off (run of record of release 1.2: stages to 5_4_eco_hold from signoff_31's build at 55ab245; the slew stage and every later stage and the sign-off at d6aa060),0.073,0,0.099,0,0,,"SIGNOFF PASS: 30 checks passed, pending empty; func setup +0.073 slow (g_mem[12] rdata to coef_update operand_d), capture +1.296, recovery +0.319, shift +1.563; hold +0.099 fast (capture, shift); capture port skew 0.960 ns; IR 0.329% at 87.6 mW; 2,061 hold buffers (2.5%); shift and BIST variants and every own step passed; bench runs 41 s"
signoff_32_release,d6aa060,release run on signoff_32's build (11 jobs),0.073,0,0.099,0,0,,"SIGNOFF PASS: 31 checks passed, record 23 of 23 equal to runs/signoff.csv; 06:16 to 07:13; make views (10 min 17 s, every view read back) and make views-fault ran before it, beside the main sign-off"
route_32,47eea0b,layout chain of signoff_33 from an empty build (14 threads),-3.201,,0.150,0,0,,"ring sides 14 um wide and 5 um apart with TopMetal2 obstructions beside the inner sides; fill bars with 0.25 um end caps; global route (flow.sdc) -4.740 before repair, -3.201 after (one a221oi_1 driving 0.380 pF toward SRAM 10's address); mode report func -0.068 on the same database; detailed route 0 violations, 217 antenna nets, 0 after two rounds; 2 h 27 min to the GDS"
eco_42,47eea0b,ECO and slew stage of signoff_33,0.114,,0.108,,0,,"slow session -1.197 on the extracted wires, -0.149 on estimates; final session rounds -0.503, +0.114 (18 repeaters); hold session +0.108/+0.108/+0.114 fast, nothing to repair; slew stage three buf_8, 0 pins over a limit after"
signoff_33,17927d5,sign-off (run of record of release 1.3: every stage from an empty build at 47eea0b; the sign-off steps at 17927d5),0.114,0,0.108,0,0,,"SIGNOFF PASS: 30 checks passed, pending empty, faults 6 of 6; func setup +0.114 slow (u_ingress.read_binary[1] to g_mem[13] a_din_q), capture +1.352, recovery +0.148, shift +1.612; hold +0.108 fast; capture port skew 0.940 ns; IR 0.331% at 87.6 mW; 2,158 hold buffers (2.6%); shift and BIST variants and every own step but drc-windows passed (its corner window left the die); make drc-windows at 82e40c3 on the same GDS passed, 0 markers in 7 windows, 0 TM2.bR pairs over the die; bench runs 69 s"
signoff_33_release,17927d5,release run on signoff_33's build (11 jobs),0.114,0,0.108,0,0,,"SIGNOFF PASS: 31 checks passed, record 23 of 23 equal to runs/signoff.csv; 19:19 to 20:08; make views (7 min 26 s, every view read back) and make views-fault ran beside it"
