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
s05,lcu_slice,fc57a6f,16,place (core 284.85 um at 47%),,,,,,50453,7863,,corner_turn.rst
s06,lcu_slice,0a7663b (merged with partial passes),16,place (core 286.42 um at 47%),,,,,,51820,7913,,corner_turn.rst
