run,level,commit,merge_depth,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,slvt_pct,record
s01,lcu_slice,f12341e,32,place,+1.8,0,+11.0,,,49691,14205,14.2,slice_first_placement.rst
t01,lcu,f12341e,32,place,-190.0,-19384,,67305 (trial),,69343,10181,29.4,top_first_placement.rst
s02,lcu_slice,ebe00a7,16,place,+35.1,0,+10.3,,,43579,,16.9,slice_depth16.rst
t02,lcu,before b0607af,32,place,-60.1,-2758,,,,,,,top_handshakes_and_die.rst
t03,lcu,b0607af+ebe00a7,16,place,-156.0,-25992,,,,84285,,14.6,top_handshakes_and_die.rst
t04,lcu,a743858,16,place,-0.9,-0.9,,,,81239,118368,21.6,top_address_paths.rst
f01,lcu flat,about b184a66,16,place,-78.7,-3360,-8.8,,,257214,,14.9,flat_timing_placed.rst
s03,lcu_slice,b184a66,16,route,-4.1 (flow),,+4.8 (flow),0,0,53775,,16.4,slice_route.rst
s04,lcu_slice,484da9f,16,signoff,+7.5,0,+7.8,0,0,54433,8383,,slice_route.rst
t05,lcu,938c5b9,16,gds (router faults),-29.7 (tree),,+5.8 (tree),42600,530105,140634,,31.1,top_first_route.rst
t06,lcu,938c5b9 + strip 31.9 um,16,global route,-259.1,-59071,-2.8,13900,,,,,top_first_route.rst
t07a,lcu,ed5e71a + read pins east,16,global route (placed),-211.8,-4835,,19905,,74165,,15.3,top_floorplan.rst
t07b,lcu,ed5e71a + t07a density 0.5,16,global route (placed),-261.2,-73369,,23207,,76859,,17.7,top_floorplan.rst
t07c,lcu,ed5e71a + read side east,16,global route (placed),-393.1,-1197440,,297160,,82618,,19.3,top_floorplan.rst
t07d,lcu,ed5e71a + read side east + band + selects,16,global route (placed),-269.8,-207280,,213123,,80438,,14.1,top_floorplan.rst
t07e,lcu,ed5e71a + t07a + exchange selects,16,global route (placed),-109.5,-3982,,14670,,75037,,18.7,top_floorplan.rst
t07f,lcu,ed5e71a + t07e + queue in band,16,global route (placed),-145.7,-12005,,14072,,73814,,15.0,top_floorplan.rst
t07g,lcu,ed5e71a + t07f + handshakes west,16,global route (placed),-162.2,-7828,,10962,,73516,,10.4,top_floorplan.rst
t07h,lcu,ed5e71a + t07g + queue over band,16,global route (placed),-276.3,-22399,,19868,,75383,,11.5,top_floorplan.rst
t07i,lcu,ed5e71a + t07e + handshakes west,16,global route (placed),-52.4,-3710,,11027,,74149,,15.3,top_floorplan.rst
t07j,lcu,ed5e71a + t07i + mouths 40 um,16,global route (placed),-157.5,-8293,,12113,,73733,,10.9,top_floorplan.rst
t07k,lcu,ed5e71a + t07i + mouths 25 um,16,global route (placed),-100.6,-126467,,14259,,74438,,10.1,top_floorplan.rst
t07l,lcu,ed5e71a + t07j + selects by destination,16,global route (placed),-442.1,-255416,,23817,,75728,,13.1,top_floorplan.rst
t07m,lcu,ed5e71a + t07i + selects by destination,16,global route (placed),-344.9,-271895,,41062,,75252,,12.5,top_floorplan.rst
t07p,lcu,ed5e71a + t07i + exchange pins spread,16,global route (placed),-198.4,-19703,,7518,,72965,,11.2,top_floorplan.rst
t07q,lcu,ed5e71a + t07p + mouths 40 um,16,global route (placed),-55.9,-2679,,5367,,73994,,14.8,top_floorplan.rst
t08,lcu,ed5e71a + t07i,16,detailed route (15 min limit),-173.6 (global route),-332880,-25.3,11038,177570,,,,top_floorplan.rst
s05,lcu_slice,1f8534b,16,final (flow),-12.5,-1405,+8.0,10,0,,,,slice_pins_and_queue.rst
s06,lcu_slice,1f8534b + exchange pins spread,16,final (flow),-28.0,-5679,+4.8,1,0,,,,slice_pins_and_queue.rst
s07,lcu_slice,307aa29 + feed pins on M4,16,final (flow),-44.0,-9506,+6.2,,0,,,,slice_pins_and_queue.rst
s07b,lcu_slice,s07 + exchange pins east of the banks,16,final (flow),-44.0,-8811,+4.0,,0,,,,slice_pins_and_queue.rst
s08,lcu_slice,s07b + queue entries at their pins,16,final (flow),+12.4,0,+7.3,6,0,,,,slice_pins_and_queue.rst
t09,lcu,307aa29 + t07q placement,16,detailed route (15 min limit),-501.7 (global route),-1556847,+1.6,16770,22635,75044,,12.4,top_floorplan.rst
b01,lcu,f9b52e0,16,clock tree,-51.1 (tree),-3472,+5.5 (tree),,,74188,,,top_reset_bypass.rst
b02,lcu,f9b52e0 without clock gates,16,clock tree,-71.2 (tree),-14367,+0.9 (tree),,,79164,,,top_reset_bypass.rst
b03,lcu_slice,9b13f01,16,route (sign-off slack),+0.7,0,+6.1,0,0,58022,8729,,slice_input_floors.rst
t10,lcu,9452ba6,16,detailed route (15 min limit),-110.2 (global route),-272347,+6.8 (global route),109,8929,,,,top_floorplan.rst
t11,lcu,57a5212 (top clock gates),16,detailed route (stopped),-271.5 (global route),-103215,+3.8 (global route),2399,20914,,,,top_floorplan.rst
t12,lcu,57a5212 without top clock gates,16,global route,-326.5 (global route),-320268,+4.5 (global route),1947,,,,,top_floorplan.rst
t13,lcu,3455622 + exchange pins over the whole edge,16,global route,-210.8 (global route),-693060,+0.4 (global route),4978,,,,,top_floorplan.rst
t14,lcu,3455622 with the old slice input delays,16,global route,-248.5 (global route),-348179,+3.8 (global route),1621,,,,,top_floorplan.rst
e01,lcu ECO on t05,2c07cd5,16,gds (trial on router faults),-718.9 (t05 -648.9),-927691,-75.4,19107 (incremental),620392,140634,,31.1,eco_trial.rst
c01,lcu_slice,fc57a6f,16,place (core 284.85 um at 47%),,,,,,50453,7863,,corner_turn.rst
c02,lcu_slice,0a7663b (merged with partial passes),16,place (core 286.42 um at 47%),,,,,,51820,7913,,corner_turn.rst
t15,lcu,9124835,16,detailed route (stopped at 13 min),-289.7 (global route),-177643,+5.0 (global route),1228,7348,,,,top_floorplan.rst
t16,lcu,6b20de0 (built anew),16,global route,-195.8 (global route),-497224,+0.6 (global route),5116,,,,,top_floorplan.rst
t17,lcu,00a0048 + macros three levels up (d7ba68d),16,global route,-151.8 (global route),-260235,+5.0 (global route),1542,,,,,top_floorplan.rst
t18,lcu,d7ba68d (slice s10),16,gds (router stopped at 40 min),-111.3 (final stage; -206.0 at global route),-151220,-0.3 (final stage),1606,13647,86002,,18.7,top_floorplan.rst
s09,lcu_slice,00a0048 (200 ends trimmed),16,sign-off (whole run stopped after the slack check),-0.6 (sign-off setup/func/SS),-0.6,,0,,,,,signoff/lcu_slice_s09.txt
s10,lcu_slice,9b84613,16,sign-off PASS (whole run),+2.3 (sign-off),0,+3.8 (sign-off),0,0,60067,8883,17.8,signoff/lcu_slice_s10.txt
t19,lcu,t18 + M7 blockage at the slices west edge,16,detailed route (stopped after 3 iterations),-226.9 (global route),-440051,+3.7 (global route),1759,56756,,,,top_floorplan.rst
e02,lcu ECO on t18,d7ba68d,16,gds (router rested),-139.7 (final stage; base -111.3),,-0.4 (final stage),,20056,86010 (1050 touched: 1.22%),,,eco_t18.rst
s11,lcu_slice,b9e5419 (whole run),16,sign-off PASS (whole run),+2.3 (sign-off),0,+3.8 (sign-off),0,0,,8883,,signoff/lcu_slice_s11.txt
t18r,lcu,b9e5419 (t18 rebuilt in the whole run),16,gds (router rested),-111.3 (final stage),-151220,-0.3 (final stage),2476,13670,,,,top_routing.rst
t21,lcu,b9e5419 + vector pins in the bands + top grid,16,detailed route (stopped after 5 iterations),,,,414,14975,,,,top_routing.rst
t22,lcu,ecdd313 + top grid (3d9d09a),16,gds (no routed repairs),-136.4 (final stage),-68467,-3.1 (final stage),198,0,,,,top_routing.rst
t23,lcu,d263b12,16,gds,-85.7 (final stage; sign-off func/SS -66.0),-47978,+6.1 (final stage),198,0,,,,top_routing.rst
e03,lcu ECO on t23,d263b12,16,gds (router rested),,,,,6392,,,,top_routing.rst
s12,lcu_slice,ecdd313,16,gds (sign-off slack and electrical),-18.3 (final stage; sign-off -3.9),-253,+5.9 (final stage),0,0,,,,slice_pin_bands.rst
s13,lcu_slice,d263b12 + port nets to BUFx4 held + setup margin 20,16,gds (sign-off slack and electrical),-17.4 (final stage; sign-off -0.56),-214,+2.9 (final stage; sign-off -0.27),0,0,,,,slice_pin_bands.rst
s14a,lcu_slice,d263b12 + port nets held + margins 20 and 4,16,gds (sign-off slack and electrical),-15.2 (final stage; sign-off -0.20),-409,+5.9 (final stage),0,0,,,,slice_pin_bands.rst
s14b,lcu_slice,666a108,16,gds (sign-off slack and electrical),-11.9 (final stage; sign-off -0.19),-381,+6.1 (final stage),0,0,,,,slice_pin_bands.rst
t24,lcu,d1ee6fe (slice s14b),16,detailed route (stopped after 5 iterations),,,,3723,10235,,,,slice_pin_bands.rst
s15,lcu_slice,dd356fc (whole run),16,sign-off FAIL (whole run; record),-3.9 (sign-off),-9.7,+3.9 (sign-off),0,0,60766,9010,21.8,signoff/whole_run_dd356fc.rst
t25,lcu,dd356fc (whole run; slice s15),16,sign-off FAIL (whole run),-66.0 (sign-off func/SS; flow -85.7),-6010,+2.6 (sign-off),198,0,91330,11747,17.1,signoff/whole_run_dd356fc.rst
e04,lcu ECO on t25,dd356fc (final stage at b498d8e),16,gds (router rested; sign-off run stopped),-139.8 (final stage),-71133,+6.6 (final stage),,6392,91338 (1158 touched: 1.27%),,,signoff/whole_run_dd356fc.rst
t26,lcu,809c28a (slice s15; sign-off run from 81ec71a),16,sign-off OPEN (whole run),-62.8 (sign-off func/SS; flow -61.6; flat -70.7),-42630,+4.3 (sign-off; flat FF +5.9),136,0,84363,11184,15.1,signoff/top_run_t26.rst
t27,lcu,809c28a + lane map registers moved toward their endpoints (taken back),16,global route (stopped),-563.1 (global route; placement -127.6),-750481,,1358,,,,,top_closure.rst
s16,lcu_slice,017e8a1 + a BUFx4 before every load of wr_flush,16,gds (sign-off slack and electrical and routing),-18.3 (final stage; sign-off +3.6),-253,+5.9 (final stage; sign-off +3.9),0,0,,,,slice_closure.rst
s17,lcu_slice,017e8a1 (whole run),16,sign-off FAIL (whole run; slack and electrical on their pending rows alone; record open),+3.6 (sign-off; final stage -18.3),0,+3.9 (sign-off),0,0,60767,9010,21.8,slice_closure.rst
t28,lcu,cf0080c + slice s17 views (built from synthesis),16,global route (stopped on congestion),,,,4362,,,,,top_closure.rst
t28s,lcu,t28 with the placer's seed 7,16,detailed route (stopped after 5 iterations),-193.8 (global route),,,804,12201,,,,top_closure.rst
t28d,lcu,t28 with the middle channel held to 40% and 30% cell density,16,placement (stopped),-1449.3 and -1325.7 (placement),,,,,,,,top_closure.rst
e05,lcu ECO on t25,a73484d,16,gds (router clean; sign-off partial run),-106.8 (final stage; sign-off feed outputs -64.6),-54449,+5.8 (final stage),578 on 511 edges (incremental),0,91476 (1245 touched: 1.36%),,,eco_margin.rst
e06,lcu ECO on t25,a73484d with each long stretch's buffer in its middle (not kept),16,gds (router clean),-110.1 (final stage),-53388,+5.9 (final stage),469 on 436 edges (incremental),0,91338 (1175 touched: 1.29%),,,eco_margin.rst
e07,lcu ECO on t25,a73484d with cell moves in the repair (not kept),16,gds (router clean),-106.8 (final stage),,+5.8 (final stage),578 on 511 edges (incremental),0,91476 (1245 touched: 1.36%),,,eco_margin.rst
e08,lcu ECO on t25,a73484d with the repair's area price at 20 (not kept),16,gds (router clean),-115.0 (final stage),,+5.8 (final stage),636 on 564 edges (incremental),0,91646 (1422 touched: 1.56%),,,eco_margin.rst
e09,lcu ECO on t25,92cf96b,16,gds (router clean; sign-off partial run),-97.3 (final stage; sign-off feed outputs -51.4),-54929,+5.8 (final stage),578 on 511 edges (incremental),0,91476 (1257 touched: 1.38%),,,eco_margin.rst
e10,lcu ECO on t26,05e9e9a (sign-off run from 7928e56),16,sign-off OPEN (whole run),-63.9 (sign-off func/SS; feed outputs -29.7; flow -77.5),-50830,+4.3 (sign-off),,0,84371 (1003 touched: 1.19%),,,eco_margin.rst
s15r,lcu_slice,dd356fc (slice s15 signed off again from ba4abbe with its record renewed),16,sign-off OPEN (whole run),-3.9 (sign-off),-9.7,+3.9 (sign-off),0,0,60766,9010,21.8,signoff/lcu_slice_s15r.txt
t26r,lcu,809c28a (slice s15; recording run from c4e95cf),16,sign-off OPEN (whole run with --record),-62.8 (sign-off func/SS),-42630,+4.3 (sign-off),136,0,84363,11184,15.1,signoff/top_run_t26.rst
s18,lcu_slice,04da2a7 on the routed s15 (PORT_BUFFER_STEP=1 PORT_BUFFER_SELECT=3),16,gds (sign-off slack and electrical and routing),-3.9 (sign-off; 1 endpoint),-3.9,+3.9 (sign-off),0,0,,,,slice_closure.rst
s19,lcu_slice,04da2a7 on the routed s15 (PORT_BUFFER_STEP=1 PORT_BUFFER_SELECT=5),16,gds (sign-off slack and electrical and routing),+3.0 (sign-off),0,+3.9 (sign-off),0,0,,,,slice_closure.rst
t29,lcu,04da2a7 + slice s18 views (built from synthesis),16,global route (not taken further),-213.3 (global route; placement -93.3),-483163,,175,,,,,top_closure.rst
t30,lcu,04da2a7 + slice s19 views (built from synthesis),16,global route (not taken further),-179.3 (global route; placement -55.2),-532025,,937,,,,,top_closure.rst
t31,lcu,b98adbf + EXCHANGE_FENCE=1 (slice s15 views),16,global route (not taken further),-342.0 (global route; placement -40.6),-189571,,730,,,,,top_closure.rst
r1.0s,lcu_slice,d4faf52 (release 1.0: make signoff from a clean clone; layout of s15),16,sign-off OPEN (whole run),-3.9 (sign-off),-9.7,+3.9 (sign-off),0,0,60766,9010,21.8,signoff/release_1_0.rst
r1.0t,lcu,d4faf52 (release 1.0: make signoff from a clean clone; layout of t26),16,sign-off OPEN (whole run),-62.8 (sign-off func/SS; flat -70.7),-42630,+4.3 (sign-off),136,0,84363,11184,15.1,signoff/release_1_0.rst
r1.0e,lcu ECO on t26,d4faf52 (release 1.0: make signoff from a clean clone; layout of e10),16,sign-off OPEN (whole run),-63.9 (sign-off func/SS; feed outputs -29.7),-50830,+4.3 (sign-off),,0,84371 (1003 touched: 1.19%),11195,,signoff/release_1_0.rst
r1.0er,lcu ECO on t26,d4faf52 (release 1.0 folder: second whole ECO run with --record),16,sign-off FAIL (whole run; record's pending row left empty and removed),-63.9 (sign-off func/SS; feed outputs -29.7),-50830,+4.3 (sign-off),,0,84371 (1003 touched: 1.19%),11195,,signoff/release_1_0.rst
ir2t,lcu,b379e4b (top rebuilt by make; sign-off ir check alone),16,sign-off ir PASS (VDD 0.98% and VSS 0.99%; slices given 0 W by the command),,,,,,,,,ir_spread.rst
ir2e,lcu ECO,b379e4b (ECO rebuilt by make; sign-off ir check alone),16,sign-off ir PASS (VDD 0.98% and VSS 0.99%; slices given 0 W by the command),,,,,,,,,ir_spread.rst
t32,lcu,b8d78df (placed on the slice's views before the port-buffer step; final views from the tree on),16,gds (sign-off slack electrical routing structure),-61.5 (sign-off func/SS; flow -58.4),-29780,+9.2 (flow),132,0,,,,top_closure.rst
s20,lcu_slice,b8d78df (port-buffer step on; whole run),16,sign-off FAIL (whole run; only the emptied pending rows of slack and electrical and four new bench figures),+3.0 (sign-off),0,+3.9 (sign-off),0,0,60767,9010,,slice_closure.rst
s20r,lcu_slice,b8d78df build (pending rows of slack and electrical removed; whole run with --record),16,SIGNOFF PASS (whole run),+3.0 (sign-off),0,+3.9 (sign-off),0,0,60767,9010,21.8,signoff/lcu_slice_s20r.txt
r1.1s,lcu_slice,d22a4c2 (release 1.1: make signoff from a clean clone; layout of s20),16,SIGNOFF PASS (whole run; record compared),+3.0 (sign-off),0,+3.9 (sign-off),0,0,60767,9010,21.8,signoff/release_1_1.rst
r1.1t,lcu,d22a4c2 (release 1.1: make signoff from a clean clone; layout of t32; --record),16,SIGNOFF FAIL (whole run; ir failed; slack and goals open),-61.5 (sign-off func/SS; flat -68.8),-29780,+8.8 (sign-off; flat FF +7.3),132,0,82901,11078,16.0,signoff/release_1_1.rst
r1.1e,lcu ECO on t32 (e11),d22a4c2 (release 1.1: make signoff from a clean clone; --record),16,SIGNOFF FAIL (whole run; ir failed; slack and goals open),-62.9 (sign-off func/SS; feed outputs -35.3),-38810,+8.8 (sign-off),,0,83068 (1142 touched: 1.38%),11106,16.6,signoff/release_1_1.rst
t33,lcu,9cb1dd0 (RTL repairs; east margin 30 um),16,detailed route (stopped at 13622 violations after four iterations),,,,1548,13622,,,,top_closure.rst
t34,lcu,9cb1dd0 with EAST_MARGIN=36 (six threads; to global route),16,global route,,,,95,,,,,top_closure.rst
t35,lcu,6147706 (east margin 36 um),16,detailed route (stopped: 14 nets on 7 M7 tracks over u_slice_2; about 1340 violations from iteration 4),,,,95,1338,,,,top_closure.rst
t36,lcu,caa5aba (second route of the nets left in violation),16,gds,-95.6 (flow),-50312 (flow),+8.8 (flow),95,0,84683,,9.6,top_closure.rst
e12,lcu ECO on t36,caa5aba,16,ECO detailed route (stopped at about 3900 violations after 19 iterations; a trial second route of the 2190 nets in violation held at about 6000),,,,3338,3900,,,,top_closure.rst
s21,lcu_slice,caa5aba build (whole run),16,SIGNOFF FAIL (whole run; only the record: gather figure 2.88 and power 88.9 mW follow the new workload),+3.0 (sign-off),0,+3.9 (sign-off),0,0,60767,9010,,signoff/lcu_slice_s21.txt
s21r,lcu_slice,caa5aba build (whole run with --record),16,SIGNOFF PASS (whole run),+3.0 (sign-off),0,+3.9 (sign-off),0,0,60767,9010,,signoff/lcu_slice_s21r.txt
t36s,lcu,caa5aba build (whole run with --record; partial at 17:51 UTC),16,not ended (electrical failed; slack and ir open; clocks/sdc audits, drc, mutants and record not reached),-86.7 (sign-off func/SS; feed outputs -52.3),-28120,pass (sign-off),95,0,,,17.6,signoff/lcu_t36_partial.txt
t37,lcu,60c02b2 (rebuild of t36's flow),16,global route (clock arrivals read: 2400 write issue registers at 560 to 607 ps),-138.5 (global route),-263411 (global route),+2.7 (global route),,,,,,top_closure.rst
t38,lcu,60c02b2 RTL with the staging macro's buffer beside its tree net's driver,16,detailed route (7 violations left near u_stage_3; stopped at the routed repair),-105.1 (global route),-240567 (global route),+7.5 (global route),,7,,,,top_closure.rst
t39,lcu,60c02b2 RTL with a second macro buffer beside the driver,16,detailed route (292 violations left in the middle channel; a second round on them ended with 0),-98.5 (global route),-175057 (global route),+7.5 (global route),,292,,,,top_closure.rst
s22r,lcu_slice,4dc8543 build (whole run with --record),16,SIGNOFF PASS (whole run),+5.7 (sign-off),0,+3.9 (sign-off),0,0,58880,,20.5,signoff/lcu_slice_s22r.txt
t41,lcu,4dc8543 (write and read repairs on the committed flow),16,gds,-111.4 (flow; global route -142.5),-207158 (flow; global route -317715),+8.8 (flow),149,0,104004,,19.3,top_closure.rst
t41s,lcu,4dc8543 build (whole run with --record),16,stopped after 8 checks passed (lock to crossings) to run t42's,,,,,,,,,top_closure.rst
e13,lcu ECO on t41,4dc8543,16,ECO detailed route (11205 violations at the 22nd iteration; extraction refused 2501 faults),,,,4943,11205,,,,top_closure.rst
t42,lcu,aec189e (skid behind the write issue's pass register),16,gds,-122.2 (flow; global route -178.5),-42813 (flow; global route -52161),+8.7 (flow),149,0,103089,,,top_closure.rst
t42s,lcu,aec189e build (whole run with --record),16,stopped after 15 checks (14 passed; electrical failed only on its pending row; slack open) to run t43's,-123.9 (sign-off func/SS; feed outputs -54.5),-25530,pass (sign-off),,,,,,signoff/lcu_t42_partial.txt
t43,lcu,57401a5 (closing flag and merge count taken a cycle late at the hand-over),16,gds,-99.7 (flow; global route -132.2),-23542 (flow; global route -21942),+5.6 (flow),21,0,102947,,,top_closure.rst
t43s,lcu,57401a5 build (whole run with --record),16,stopped after 21 checks (19 passed; electrical failed on 4 pins; slack open; ir passed with the slices at 0 W since no slice run lay beside the top's build) to run t43e's,-102.3 (sign-off func/SS; feed outputs -14.7),-14120,pass (sign-off),,,,,,signoff/lcu_t43_partial.txt
t43e,lcu,3f55ce7 (t43 with slew repaired again ahead of hold),16,gds,-99.8 (flow),-23425 (flow),+5.6 (flow),21,0,,,,top_closure.rst
e14,lcu ECO on t43e,3f55ce7,16,ECO detailed route (13156 violations at the 20th iteration; extraction refused 2875 faults),,,,5676,13156,,,,top_closure.rst
s23r,lcu_slice,e7896f2 tree (3f55ce7 build; whole run with --record),16,SIGNOFF PASS (whole run),+5.7 (sign-off),0,+3.9 (sign-off),0,0,58880,,20.5,signoff/lcu_slice_s23r.txt
t43es,lcu,3f55ce7 build (whole run with --record),16,SIGNOFF FAIL (26 passed; levels failed beside s22r and passes alone beside s23r; slack and goals open; ir with the slices at 0 W),-102.5 (sign-off func/SS; feed outputs -14.5),-14100,pass (sign-off),21,0,102942,,16.7,signoff/lcu_t43es.txt
t43e_ir,lcu,3f55ce7 build (--only power and ir beside s23r),16,ir open: VDD 3.0754% and VSS 4.9396% with the slices at 91.18 mW; check-ir-spread 1.244% and 1.263%,,,,,,,,,ir_spread.rst
t43e_ir16,lcu,3f55ce7 build (--only power and ir beside s23r; signoff 1.6d retried),16,ir open: VDD 3.0754% and VSS 4.9396% with the slices at 91.18 mW (unchanged),,,,,,,,,signoff/lcu_ir_t43e_retry.txt
t43t,lcu,56fb680 (t43e's 5_3_repair_setup.odb through the routed hold stage with hold buffers trimmed in rounds),16,final (no GDS),-99.8 (flow),-17759 (flow),+5.6 (flow),,0,,,,top_closure.rst
s24,lcu_slice,56fb680 tree (whole run with --record; the slice layout of s23r rebuilt byte for byte in its netlist),16,SIGNOFF PASS (whole run; superseded by the RTL of commit 51efea1),+5.7 (sign-off),0,+3.9 (sign-off),0,0,58880,,20.5,signoff/lcu_slice_s24.txt
t44,lcu,56fb680 (read split by lane compares; transpose outcomes; trim of hold buffers),16,gds,-312.1 (flow; detours on the read exchange selects; -24.3 on the rest),-11122 (flow),+7.9 (flow),761,0,,,,top_closure.rst
t44d,lcu,t44 5_2_route.odb (scratch: wires of 22 detoured nets taken out and routed first),16,detailed route,,,,,1171,,,,top_closure.rst
t45,lcu,56fb680 with soft blockages at the channels' east mouths (scratch; stopped at global route),16,global route,-436.2 (global route),-87785 (global route),,3630,,,,,top_closure.rst
t46,lcu,51efea1 (read split from the descriptor; transpose outcomes; stopped in detailed route),16,detailed route (12418 violations in the 4th iteration),-207.4 (global route),-18348 (global route),,979,12418,,,,top_closure.rst
t47,lcu,5f3821d tree at six threads to global placement (scratch),16,global route,-126.2 (global route),-17222 (global route),,210,,,,,top_closure.rst
t48,lcu,9f1cf37 (5_6_slew_swap on the layout of 725f562),16,gds,-76.0 (flow; global route -126.2),-19022 (flow; global route -17222),+4.7 (flow),210,0,,,,top_closure.rst
s25,lcu_slice,5f3821d tree (whole run with --record; the slice layout of s22r),16,SIGNOFF PASS (whole run),+5.7 (sign-off),0,+3.9 (sign-off),0,0,58880,,20.5,signoff/lcu_slice_s25.txt
t48s,lcu,9f1cf37 build (whole run with --record beside s25),16,SIGNOFF FAIL (25 passed; electrical failed on one pin; slack ir goals open),-79.4 (sign-off func/SS; feed outputs -23.0),-5234,pass (sign-off),210,0,107495,,17.4,signoff/lcu_t48s.txt
t48c,lcu,27de8fe flow on t48's clock tree at four threads (scratch),16,final,-83.1 (flow); flat -88.4,-21830 (flow); flat -9400,+5.9 (flow),,0,,,,top_closure.rst
t49,lcu,a22302b,16,gds,-53.2 (flow; global route -82.4),-17854 (flow; global route -25083),+8.4 (flow),119,0,125827,,16.7,top_closure.rst
e15,lcu_eco,a22302b on t49,16,eco route (stopped),,,,6704 (incremental),22564 (third iteration),,,,top_closure.rst
s26,lcu_slice,a22302b tree (whole run with --record; the slice layout of s22r),16,SIGNOFF FAIL (26 passed; design failed: the bench reached inside the sequencer),,,,,,58880,,20.5,signoff/lcu_slice_s26.txt
t49s,lcu,a22302b build (whole run with --record; stopped in its timing audit when the machine stopped),16,none (interrupted; size bench coverage and mutants failed; electrical failed on seven pins of the scan_mode tree; slack and ir open),-58.1 (sign-off func/SS; feed outputs -2.8),-3561,pass (sign-off),119,0,,,16.7,top_closure.rst
s27,lcu_slice,c7f73bc build (whole run with --record; the slice layout of s22r rebuilt),16,SIGNOFF PASS (whole run),+5.7 (sign-off),0,+3.9 (sign-off),0,0,58880,,20.5,signoff/lcu_slice_s27.txt
t50,lcu,c7f73bc (t49 with the slew stages freeing scan_mode of its case analysis),16,gds,-53.2 (flow; global route -82.4),-17855 (flow; global route -25083),+8.4 (flow),119,0,125827,,16.8,top_closure.rst
t50s,lcu,c7f73bc build (whole run with --record beside no other layout; slice power from s27),16,SIGNOFF FAIL (24 passed; electrical failed only on its stale pending row; size ir slack goals open),-58.1 (sign-off func/SS; feed outputs -2.8),-3561,+7.8 (sign-off),119,0,,,16.8,signoff/lcu_t50s.txt
s28,lcu_slice,8555be6 build (whole run with --record; the slice layout of s22r rebuilt; the bench before merge_before_input),16,SIGNOFF PASS (whole run; superseded by s29 since the bench and the GDS file changed),+5.7 (sign-off),0,+3.9 (sign-off),0,0,58880,,20.5,signoff/lcu_slice_s28.txt
t51,lcu,8555be6 (write issue counts a whole last beat only for its own descriptor),16,gds (not taken to sign-off),-129.6 (flow; global route -87.3; -279.6 after the route's five rounds),-9862 (flow),+8.4 (flow),402,0,,,,top_closure.rst
p52,lcu,t51 with FEED_WAY_FREE = 1 (east margin north of the feed band free of logic),16,route (stopped: 528 nets in violation after five rounds),-126.6 (global route),,,,528 nets,,,,top_closure.rst
p53,lcu,fa93b0e (t51 with EAST_MOUTH = 10),16,gds (the top t52),-81.0 (flow; global route -86.3),-19626 (flow),+6.1 (flow),9,0,,,,top_closure.rst
p54,lcu,t51 with EAST_MOUTH = 20,16,global route (failed: 4410 tracks over in the east margin),,,,4410,,,,,top_closure.rst
t52,lcu,b5068ea (the layout of p53; GDS written without time stamps),16,gds,-81.0 (flow; global route -86.3),-19626 (flow),+6.1 (flow),9,0,,,,top_closure.rst
s29,lcu_slice,b5068ea build (whole run with --record, twelve jobs; the slice layout of s22r rebuilt; the bench of merge_before_input),16,SIGNOFF PASS (whole run),+5.7 (sign-off),0,+3.9 (sign-off),0,0,58880,,20.5,signoff/lcu_slice_s29.txt
t53,lcu,15a5721 (t52 with the east-mouth blockages ending at the slices' east edge; built as p55),16,gds,-59.4 (flow; global route -74.4),-14404 (flow),+8.9 (flow),41,0,,,,top_closure.rst
t52s,lcu,b5068ea build (whole run with --record; slice power from s29; cut off by the end of the session in its DRC and timing audit),16,none (19 passed; size ir slack open; drc and the timing audit not ended),-71.1 (sign-off func/SS; feed outputs -21.8),-8425,,9,0,,,,signoff/lcu_t52s_partial.txt
s30,lcu_slice,61c4309 build (whole run beside the top's layout; six jobs; the slice layout of s22r rebuilt from an empty build folder),16,SIGNOFF PASS (whole run),+5.7 (sign-off),0,+3.9 (sign-off),0,0,58880,,20.5,signoff/lcu_slice_s30.txt
e16,lcu_eco,61c4309 on t53 (the routed repair extracts despite route faults),16,gds (router rested with faults),-99.6 (final stage; faults extracted),-27833 (final stage),+8.9 (final stage),4706 (incremental),8521,124290 (689 touched: 0.55%),,,eco_e16.rst
t53s,lcu,61c4309 build (whole run beside the hand-off views and the own checks; six jobs; slice power from s30),16,SIGNOFF FAIL (whole run; record fails on excepted_endpoints 13809 against 13803; open: size ir slack goals),-50.7 (sign-off func/SS; feed outputs -11.3),-4741,pass,41,0,124282,16681,23.1,signoff/lcu_t53s.txt
e16s,lcu_eco,61c4309 build (whole run with --record; six jobs; not ended),16,none (18 passed; routing lvs size failed; drc and the timing audit not ended),-72.2 (sign-off func/SS; feed outputs -47.3),-5335,,4706 (incremental),9981 (sign-off routing),,,,signoff/lcu_eco_e16s_partial.txt
s31,lcu_slice,e81b9f7 (row passes of misaligned writes; six threads),16,SIGNOFF FAIL (whole run with --record; gatesim and mutants ERROR: their simulator builds were stopped by a memory guard of the machine),+7.6 (sign-off),0,+3.0 (sign-off),0,0,60308,,21.8,signoff/lcu_slice_s31.txt
s31r,lcu_slice,e81b9f7 (the layout of s31; whole run again with --record; eight jobs),16,SIGNOFF PASS (whole run),+7.6 (sign-off),0,+3.0 (sign-off),0,0,60308,,21.8,signoff/lcu_slice_s31r.txt
t54,lcu,ae53483 (the flow of t53 on the slice of s31; six threads; built again from an empty build folder with identical DEF and GDS),16,gds,-213.5 (final stage),-22062 (final stage),+7.9 (final stage),620,0,128739,,25.4,top_closure.rst
t55,lcu,ae53483 with GENERATOR_REGISTERS = u_wr_gen.*DFF*,16,global route failed,,,,31777,,,,,top_closure.rst
e16r,lcu_eco,61c4309 build (whole run of e16 with --record; eight jobs; stopped by the out-of-memory killer after about two hours),16,none (22 passed or open; drc failed; timing audit and record not ended),-72.2 (sign-off func/SS; feed outputs -47.3),-5335,,4706 (incremental),9981 (sign-off routing),,,,signoff/lcu_eco_e16r_partial.txt
e17,lcu_eco,ae53483 on t54 (built from an empty build folder),16,gds (router rested with faults),-213.5 (final stage; faults extracted),-53444 (final stage),+7.5 (final stage),4366 (incremental),5182,128747 (584 touched: 0.45%),,,eco_e17.rst
t54s,lcu,the build of t54 (whole run with --record; eight jobs; slice power from s31r),16,SIGNOFF FAIL (whole run; electrical fails on the slew of the detoured nets; open: size ir slack goals),-186.1 (sign-off func/SS; feed outputs -6.8),-15990,pass,620,0,128739,17055,25.4,signoff/lcu_t54s.txt
t56,lcu,0c72b11 with TOP_CHANNEL_MOUTH = 130 (six threads; from the floorplan of t54),16,route (26 violations left at the east mouth of the middle channel; the setup repair stopped),-144.0 (global-route stage report; -136.6 in its repair; placement -90.0),-21403 (global route),+7.2 (global route),632,26,,,,top_closure.rst
e17s,lcu_eco,the build of e17 (commit ae53483; whole run with --record; eight jobs; slice power from s31r),16,SIGNOFF FAIL (whole run; 22 passed; failed: electrical and record, on rows added or removed after it; open: size routing ir drc lvs slack goals),-186.1 (sign-off func/SS; feed outputs -85.3),-16640,+7.7 (sign-off),4366 (incremental),6234 (sign-off routing),128747,17056,,signoff/lcu_eco_e17s.txt
