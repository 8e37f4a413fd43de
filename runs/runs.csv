run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,commit
place_1,prx_part,global placement,1.314,0.000,,,,,497d387
place_1,prx_top,global placement,0.381,0.000,,,,,497d387
place_2,prx_part,global placement,1.231,0.000,-0.657,,,,14cb677
place_2,prx_top,global placement,0.905,0.000,-0.385,,,,14cb677
part_route_1,prx_part,gds,1.105,0.000,0.078,0,0,,7c042dd-dirty
part_route_2,prx_part,signoff subset,1.215,0.000,0.008,0,0,348503,14cb677-dirty
part_route_3,prx_part,signoff subset,1.103,0.000,0.082,0,0,351317,2725c8a-dirty
top_route_1,prx_top,global route,,,,388552,,,7c042dd-dirty
top_route_2,prx_top,gds,-0.209,-0.398,0.009,2733,0,,879d3e4-dirty
top_clock_1,prx_top,clock,0.050,0.000,-0.110,,,,879d3e4-dirty
top_clock_2,prx_top,clock,0.745,0.000,-0.145,,,,879d3e4-dirty
top_clock_3,prx_top,clock,0.526,0.000,0.100,,,,e10e72d-dirty
top_route_3,prx_top,global route,,,,4,,,e10e72d-dirty
top_clock_4,prx_top,gds,0.336,0.000,0.047,5,0,,22aef88-dirty
top_clock_5,prx_top,gds,0.682,0.000,0.088,0,0,302631,2725c8a-dirty
top_route_4,prx_top,gds,0.682,0.000,0.088,0,0,302631,2725c8a-dirty
signoff_1,prx_part,signoff FAIL (structure),1.103,0.000,0.082,0,0,351317,71d9413
signoff_2,prx_part,signoff PASS,0.988,0.000,0.061,0,0,353988,a112668
signoff_1,prx_top,signoff FAIL (14 checks),0.682,0.000,-0.278,0,0,302631,cdcc126
signoff_2,prx_top,signoff FAIL (crossings electrical),0.682,0.000,0.088,0,0,302631,7a8ff5b
signoff_3,prx_top,signoff FAIL (electrical),0.698,0.000,0.109,0,0,,b2cca92
signoff_4,prx_top,signoff FAIL (electrical slack),-0.112,-0.135,0.100,0,0,,ff18469
signoff_5,prx_top,signoff PASS,0.927,0.000,0.083,0,0,,465e03c
eco_reset_1,prx_top,gds,1.095,0.000,0.105,0,0,,fba2fd7
signoff_3,prx_part,signoff PASS,0.988,0.000,0.061,0,0,353988,fba2fd7
signoff_6,prx_top,signoff PASS,0.927,0.000,0.082,0,0,322834,fba2fd7
signoff_7,prx_top,signoff PASS,0.523,0.000,0.087,0,0,323101,2d6d5ff
clean_1,prx_part,signoff PASS (make signoff),0.988,0.000,0.061,0,0,353988,a504fab
clean_1,prx_top,signoff FAIL (record),0.266,,,,,,a504fab
clean_2,prx_part,signoff PASS (make signoff),0.988,0.000,0.061,0,0,353988,2d6d5ff
clean_2,prx_top,signoff PASS (make signoff),0.523,0.000,0.087,0,0,323101,2d6d5ff
signoff_9a,prx_part,signoff FAIL (record only),1.129,0.000,0.060,0,0,350148,042897e
signoff_9a,prx_top,signoff FAIL (record and levels only),0.499,0.000,0.078,0,0,320700,042897e
signoff_9c,prx_part,signoff PASS (--record),1.129,0.000,0.060,0,0,350148,a9a1891
signoff_9c,prx_top,signoff PASS (--record),0.258,0.000,0.100,0,0,323110,a9a1891
clean_3,prx_part,signoff PASS (make signoff; stopped at clock tree check),1.129,0.000,0.060,0,0,350148,b9b3323
clean_3,prx_top,signoff PASS (make signoff; stopped at clock tree check),0.258,0.000,0.100,0,0,323110,b9b3323
signoff_9e,prx_top,signoff PASS (--record),0.833,0.000,0.093,0,0,323239,5cfff69
clean_4,prx_part,signoff PASS (make signoff; four-state layout failed),1.129,0.000,0.060,0,0,350148,d7f5455
clean_4,prx_top,signoff PASS (make signoff; four-state layout failed),0.833,0.000,0.093,0,0,323239,d7f5455
signoff_9f,prx_top,signoff FAIL (electrical: scan_out port buffers),0.554,0.000,0.103,0,0,321650,bf61676
signoff_9f2,prx_top,signoff PASS (--record),0.562,0.000,0.108,0,0,319721,47be1a4
clean_5,prx_part,signoff PASS (make signoff; switch netlist checks fail),1.129,0.000,0.060,0,0,350148,af05b84
clean_5,prx_top,signoff PASS (make signoff; switch netlist checks fail),0.562,0.000,0.108,0,0,319721,af05b84
signoff_11,prx_part,signoff PASS (--record),1.129,0.000,0.060,0,0,350148,74a9f2c
signoff_11,prx_top,signoff FAIL (crossings: lockup entry matched nothing),0.652,0.000,0.102,0,0,323043,8a3887f
signoff_11b,prx_top,signoff PASS (--record),0.652,0.000,0.102,0,0,323043,74a9f2c
clean_6,prx_part,signoff PASS (make signoff; switch netlist checks fail),1.129,0.000,0.060,0,0,350148,8150e61
clean_6,prx_top,signoff PASS (make signoff; switch netlist checks fail),0.652,0.000,0.102,0,0,323043,8150e61
release_1,prx_part,signoff PASS (--release),1.129,0.000,0.060,0,0,350148,8150e61
release_1,prx_top,signoff PASS (--release),0.652,0.000,0.102,0,0,323043,8150e61
trial_11e,prx_part,layout and switch runs (reset asserted on the clock; 7 and 7 violations),0.368,0.000,0.079,0,0,,15bec29
trial_12a,prx_top,layout and switch runs (single rising-edge mux reset stage; 0 and 0 violations; crossings fail),0.661,0.000,0.101,0,,,070bad5 and an uncommitted change
signoff_12b,prx_top,signoff PASS (--record; stopped-core reset),0.830,0.000,0.110,0,0,319797,6f973bf
clean_7,prx_part,signoff PASS (make signoff; clock slew and reset and top scan checks fail),1.129,0.000,0.060,0,0,350148,6f973bf
clean_7,prx_top,signoff PASS (make signoff; clock slew and reset and top scan checks fail),0.830,0.000,0.110,0,0,319797,6f973bf
clean_8,both,stopped in the top's sign-off,,,,,,,350cbed
clean_9,prx_part,signoff PASS (make signoff; clock tree check fails),1.129,0.000,0.060,0,0,350148,e0cc613
clean_9,prx_top,signoff PASS (make signoff; clock tree check fails),0.713,0.000,0.064,0,0,324897,e0cc613
release_2,prx_part,signoff PASS (--release; not released: own clock tree check fails),1.129,0.000,0.060,0,0,350148,e0cc613
release_2,prx_top,signoff PASS (--release; not released: own clock tree check fails),0.713,0.000,0.064,0,0,324897,e0cc613
signoff_12d,prx_top,signoff PASS (--record; upsized long clock nets),0.853,0.000,0.050,0,0,318226,2df9b6a
clean_10,prx_part,signoff PASS (make signoff; every step passes),1.129,0.000,0.060,0,0,350148,2df9b6a
clean_10,prx_top,signoff PASS (make signoff; every step passes),0.853,0.000,0.050,0,0,318226,2df9b6a
release_3,prx_part,signoff PASS (--release),1.129,0.000,0.060,0,0,350148,2df9b6a
release_3,prx_top,signoff PASS (--release),0.853,0.000,0.050,0,0,318226,2df9b6a
trial_14a,prx_part,clock stage (placement leaves the netlist alone; not kept),,,,,,,4643afe
trial_14b,prx_part,final (slack given back for area; not kept),0.222,0.000,,,,,4643afe
trial_14c,prx_part,clock stage (no wire length limit; not kept),,,,,,,4643afe
trial_14d,prx_part,final (AFE hold margin 0.15 ns; refused at the top),0.931,0.000,0.068,,,,4643afe
signoff_14e,prx_part,signoff PASS (--record; tie sharing, delay cell, AFE margin 0.20 ns, weight writes),1.075,0.000,0.030,0,0,343172,3e2822f
signoff_14f,prx_top,signoff PASS (--record; register gates, balanced gated branches),0.717,0.000,0.070,0,0,301737,3e2822f
clean_11,prx_part,signoff PASS (make signoff),1.075,0.000,0.030,0,0,343172,661ee98
clean_11,prx_top,signoff PASS (make signoff),0.717,0.000,0.070,0,0,301737,661ee98
release_4,prx_part,signoff PASS (--release),1.075,0.000,0.030,0,0,343172,661ee98
release_4,prx_top,signoff PASS (--release),0.717,0.000,0.070,0,0,301737,661ee98
trial_17a,prx_top,signoff slack and electrical PASS; own clock slew 0.313 ns FAIL (spares placed),0.612,0.000,0.082,0,0,,30e25cb
trial_17b,prx_top,layout; clock slew 0.250 ns at slow (buf_16 roots behind bank gates),,,,0,0,,30e25cb
trial_17c,prx_top,layout; clock slew 0.204 ns (gated roots buf_8; relays),0.617,0.000,0.098,0,0,305821,30e25cb
trial_17d,prx_top,layout; clk_a synchronizer held at the mux: flow's routed repair left hold -0.082 ns,,,,0,0,,c683da9
trial_17e,prx_top,layout; synchronizer in the entry rows: mux 3.754 ns at typical; core_clk_out under minimum,0.641,0.000,0.038,0,0,,c683da9
trial_17f,prx_top,layout; mux gap 21.12 um: clock slew 0.248 ns,,,,0,0,,c683da9
signoff_17,prx_part,signoff PASS (--record; spares),1.028,0.000,0.068,0,0,349840,c683da9
signoff_17,prx_top,signoff PASS (--record; spares),0.617,0.000,0.098,0,0,305821,c683da9
signoff_18,prx_top_eco1,signoff PASS (--record; ECO 1 on spares; 41 nets rerouted),0.616,0.000,0.098,0,0,305821,c683da9
clean_12,prx_part,signoff PASS (make signoff),1.028,0.000,0.068,0,0,349840,b760cc9
clean_12,prx_top,signoff PASS (make signoff),0.617,0.000,0.098,0,0,305821,b760cc9
clean_12,prx_top_eco1,signoff PASS (make signoff; frozen on the base),0.616,0.000,0.098,0,0,305821,b760cc9
release_5,prx_part,signoff PASS (--release),1.028,0.000,0.068,0,0,349840,b760cc9
release_5,prx_top,signoff PASS (--release),0.617,0.000,0.098,0,0,305821,b760cc9
release_5,prx_top_eco1,signoff PASS (--release),0.616,0.000,0.098,0,0,305821,b760cc9
signoff_20,prx_part,signoff PASS (--record; 133.12 MHz),1.355,0.000,0.059,0,0,347850,25e3798
signoff_20,prx_top,signoff PASS (--record; 133.12 MHz),0.977,0.000,0.061,0,0,309979,25e3798
signoff_20,prx_part_a147,signoff PASS (--record; 147.456 MHz),0.624,0.000,0.059,0,0,347850,25e3798
signoff_20,prx_top_a147,signoff PASS (--record; 147.456 MHz),0.459,0.000,0.061,0,0,309979,25e3798
clean_13,prx_part,signoff PASS (make signoff),1.355,0.000,0.059,0,0,347850,25e3798
clean_13,prx_top,signoff PASS (make signoff),0.977,0.000,0.061,0,0,309979,25e3798
clean_13,prx_part_a147,signoff PASS (make signoff),0.624,0.000,0.059,0,0,347850,25e3798
clean_13,prx_top_a147,signoff PASS (make signoff),0.459,0.000,0.061,0,0,309979,25e3798
release_6,prx_part,signoff PASS (--release),1.355,0.000,0.059,0,0,347850,25e3798
release_6,prx_part_a147,signoff PASS (--release),0.624,0.000,0.059,0,0,347850,25e3798
release_6,prx_top,signoff PASS (--release; grade's partition report),0.976,0.000,0.061,0,0,309979,d20190a
release_6,prx_top_a147,signoff PASS (--release; grade's partition report),0.459,0.000,0.061,0,0,309979,d20190a
trace_22,prx_top,timing and placement sessions on run 21 (no layout; skew and clock slew from ECO padding beyond bank 3's SRAM),,,,,,,25e3798
eco_23,prx_part_eco2,metal ECO on release 2.0's partition (2 spares; 9 nets rerouted on Metal1-Metal4),1.354,0.000,0.059,0,0,347850,bd3ea8d
eco_23,prx_part_eco2_a147,metal ECO on release 2.0's partition (2 spares; 9 nets rerouted on Metal1-Metal4),0.623,0.000,0.059,0,0,347850,bd3ea8d
eco_23,prx_top_eco2,release 2.0's top on the ECO partition (DEF unchanged),0.976,0.000,0.061,0,0,309979,bd3ea8d
eco_23,prx_top_eco2_a147,release 2.0's top on the ECO partition (DEF unchanged),0.459,0.000,0.061,0,0,309979,bd3ea8d
release_7,prx_part,signoff PASS (--release; run 25),1.355,0.000,0.059,0,0,347850,0b09541
release_7,prx_part_a147,signoff PASS (--release; run 25),0.624,0.000,0.059,0,0,347850,0b09541
release_7,prx_top,signoff PASS (--release; run 25),0.976,0.000,0.061,0,0,309979,0b09541
release_7,prx_top_a147,signoff PASS (--release; run 25),0.459,0.000,0.061,0,0,309979,0b09541
release_7,prx_part_eco2,signoff PASS (--release; run 25; 9 nets rerouted),1.354,0.000,0.059,0,0,347850,0b09541
release_7,prx_part_eco2_a147,signoff PASS (--release; run 25; 9 nets rerouted),0.623,0.000,0.059,0,0,347850,0b09541
release_7,prx_top_eco2,signoff PASS (--release; run 25; top DEF unchanged),0.976,0.000,0.061,0,0,309979,0b09541
release_7,prx_top_eco2_a147,signoff PASS (--release; run 25; top DEF unchanged),0.459,0.000,0.061,0,0,309979,0b09541
eco_26,prx_part_eco3,ECO 2's partition with ECO 3's sources (signoff PASS),1.354,0.000,0.059,0,0,347850,66e2009
eco_26,prx_part_eco3_a147,ECO 2's partition with ECO 3's sources (signoff PASS),0.623,0.000,0.059,0,0,347850,66e2009
eco_26,prx_top_eco3,ECO 3 top laid out again on ECO 2's partition (signoff PASS),0.683,0.000,0.076,0,0,307318,66e2009
eco_26,prx_top_eco3_a147,ECO 3 top laid out again on ECO 2's partition (signoff PASS),0.318,0.000,0.076,0,0,307318,66e2009
release_8,prx_part_eco3,signoff PASS (--release; run 27; ECO 2's partition),1.354,0.000,0.059,0,0,347850,d1ff1bb
release_8,prx_part_eco3_a147,signoff PASS (--release; run 27; ECO 2's partition),0.623,0.000,0.059,0,0,347850,d1ff1bb
release_8,prx_top_eco3,signoff PASS (--release; run 27; ECO 3's top),0.683,0.000,0.076,0,0,307318,d1ff1bb
release_8,prx_top_eco3_a147,signoff PASS (--release; run 27; ECO 3's top),0.318,0.000,0.076,0,0,307318,d1ff1bb
eco_28,prx_part_eco4,ECO 2's partition with ECO 4's sources (signoff PASS),1.354,0.000,0.059,0,0,347850,d777edb
eco_28,prx_part_eco4_a147,ECO 2's partition with ECO 4's sources (signoff PASS),0.623,0.000,0.059,0,0,347850,d777edb
eco_28,prx_top_eco4,ECO 4 metal change on ECO 3's top (signoff PASS),0.683,0.000,0.075,0,0,307318,d777edb
eco_28,prx_top_eco4_a147,ECO 4 metal change on ECO 3's top (signoff PASS),0.318,0.000,0.075,0,0,307318,d777edb
release_9,prx_part_eco4,signoff PASS (--release; run 29; ECO 2's partition),1.354,0.000,0.059,0,0,347850,d777edb
release_9,prx_part_eco4_a147,signoff PASS (--release; run 29; ECO 2's partition),0.623,0.000,0.059,0,0,347850,d777edb
release_9,prx_top_eco4,signoff PASS (--release; run 29; ECO 4 on ECO 3's top),0.683,0.000,0.075,0,0,307318,d777edb
release_9,prx_top_eco4_a147,signoff PASS (--release; run 29; ECO 4 on ECO 3's top),0.318,0.000,0.075,0,0,307318,d777edb
release_10,prx_part_eco4,signoff PASS (--release; run 30; ECO 4's model patch; ECO 2's partition),1.354,0.000,0.059,0,0,347850,ca639bb
release_10,prx_part_eco4_a147,signoff PASS (--release; run 30; ECO 4's model patch; ECO 2's partition),0.623,0.000,0.059,0,0,347850,ca639bb
release_10,prx_top_eco4,signoff PASS (--release; run 30; ECO 4's model patch; ECO 4 on ECO 3's top),0.683,0.000,0.075,0,0,307318,ca639bb
release_10,prx_top_eco4_a147,signoff PASS (--release; run 30; ECO 4's model patch; ECO 4 on ECO 3's top),0.318,0.000,0.075,0,0,307318,ca639bb
