run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date,commit
partition_trial_1,fec_partition,global_place,-820,,,,,7578,2026-12-20,3eecf93+
partition_trial_2,fec_partition,place,20.0,0,-41.9,0,,6944,2026-12-20,f1ad41e+
partition_trial_3,fec_partition,place,22.6,0,-42.0,0,,6944,2026-12-20,072432c+
partition_trial_4,fec_partition,place,42.0,0,-41.9,0,,7011,2026-12-20,ca610f8+
top_synthesis_1,bearberry_fec,synth,,,,,,3791,2026-12-20,ca610f8
top_place_1,bearberry_fec,place,-1778.1,-3564995.5,,,,,2026-12-20,ca610f8+
top_place_2,bearberry_fec,place,173.5,0.0,,,,4484,2026-12-20,ca610f8+
top_groute_1,bearberry_fec,groute,-231.7,-1347.5,,28932,,4484,2026-12-20,ca610f8+
top_place_3,bearberry_fec,place,73.9,0.0,,,,,2026-12-20,2cf4dc3+
top_groute_m6open,bearberry_fec,groute,47.1,0.0,,0,,,2026-12-20,2cf4dc3+
top_groute_2,bearberry_fec,groute,-890.0,-114990.9,,62296,,4516,2026-12-20,2cf4dc3+
top_groute_m8,bearberry_fec,groute,-485.3,-9848.3,,0,,,2026-12-20,8f21933+
partition_cts_1,fec_partition,cts,19.1,0,-38.2,,,,2026-12-20,8f21933+
partition_cts_2,fec_partition,cts,25.1,0,4.2,,,,2026-12-20,9446dab
partition_groute_1,fec_partition,groute,-431.3,-27756.4,-21.2,0,,,2026-12-20,9446dab+
partition_groute_2,fec_partition,groute,-486.3,-34965.9,-8.6,0,,,2026-12-20,f715c61
partition_groute_a,fec_partition,groute,19.6,0,6.0,,,,2026-12-20,f715c61+
partition_droute_1,fec_partition,droute,,,,,24680,,2026-12-21,f715c61+
partition_signoff_1,fec_partition,signoff,-237.2,-14520,-10.9,,24680,8277,2026-12-21,f715c61+
partition_eco_1,fec_partition,eco,-237.2,,-9.6,,,,2026-12-21,df65593
partition_eco_2,fec_partition,eco,-237.2,,-9.6,,993178,,2026-12-21,fb62c49+
top_scan_1,bearberry_fec,scan,73.9,0,,,,,2026-12-21,da4ef11
top_cts_1,bearberry_fec,cts,-210.0,,-309.6,,,,2026-12-21,da4ef11
top_repair_1,bearberry_fec,cts_repair,-108.7,-1105,-100.1,,,,2026-12-21,da4ef11
top_groute_3,bearberry_fec,groute,-448.2,,,49,,,2026-12-21,da4ef11
top_cts_2,bearberry_fec,cts,-101.9,-378.6,-78.3,,,,2026-12-21,024b563
top_repair_2,bearberry_fec,cts_repair,10.2,0,5.9,,,,2026-12-21,024b563
top_groute_4,bearberry_fec,groute,-581.1,-25913.1,-120.2,63,,,2026-12-21,024b563
partition_droute_2,fec_partition,droute,-236.0,-14174.0,-4.7,,0,,2026-12-21,024b563
top_place_4,bearberry_fec,place,106.0,0,,,,,2026-12-21,8a60bca
top_groute_5,bearberry_fec,groute,-141.9,-1373.2,-42.4,45,,,2026-12-21,8a60bca
partition_eco_3,fec_partition,eco,-66.1,-1022.6,6.0,,592143,,2026-12-21,8a60bca+
partition_signoff_2,fec_partition,signoff,-236.0,-14090,-5.7,,0,8277,2026-12-21,8a60bca+
top_droute_2,bearberry_fec,droute,,,,,41,,2026-12-21,8a60bca+
top_eco_1,bearberry_fec,eco,-103.3,-456.5,6.1,,705224,,2026-12-21,8a60bca+
partition_signoff_3,fec_partition,signoff,-236.0,-14090,-5.7,,0,8277,2026-12-21,8a60bca+
top_final_1,bearberry_fec,final,93.6,0,-61.4,,41,,2026-12-21,8a60bca+
top_signoff_1,bearberry_fec,signoff,-104.4,,-67.8,,41,5032,2026-12-21,8a60bca+
top_signoff_2,bearberry_fec,signoff,-104.4,,-67.8,,41,5032,2026-12-21,2bd648d
partition_eco_4,fec_partition,eco,21.0,0,6.0,,6,,2026-12-21,bfd5067+
partition_eco_5,fec_partition,eco,-38.9,-374.3,2.1,,0,,2026-12-21,bfd5067+
partition_eco_6,fec_partition,eco,5.2,0,5.7,,0,,2026-12-21,bfd5067+
partition_signoff_4,fec_partition,signoff,5.2,,3.4,,24460,8390,2026-12-21,bfd5067+
partition_eco_7,fec_partition,eco,-11.7,-23.5,2.5,,0,,2026-12-21,d731579
partition_eco_8,fec_partition,eco,-12.7,-69.2,4.9,,0,,2026-12-21,d731579
partition_signoff_5,fec_partition,signoff,-12.7,,3.5,,1163,8388,2026-12-21,d731579
top_eco_2,bearberry_fec,eco,11.7,0,6.0,,21,,2026-12-21,d731579
top_final_2,bearberry_fec,final,93.6,0,-61.4,,21,,2026-12-21,d731579
top_signoff_4,bearberry_fec,signoff,15.0,,-5.2,,740,5183,2026-12-21,d731579
partition_repair_1,fec_partition,eco,,,,,1019,,2026-12-21,a7ebd0d+
partition_repair_2,fec_partition,eco,,,,,1884,,2026-12-21,a7ebd0d+
partition_signoff_6,fec_partition,signoff,-12.7,,3.5,,1163,8388,2026-12-21,a7ebd0d+
top_repair_1,bearberry_fec,eco,,,,,337,,2026-12-21,a7ebd0d+
top_final_3,bearberry_fec,final,93.6,0,-61.4,,337,,2026-12-21,a7ebd0d+
top_signoff_5,bearberry_fec,signoff,14.2,,-11.3,,231,5182,2026-12-21,a7ebd0d+
partition_repair_3,fec_partition,eco,,,,,1049,,2026-12-21,f83ceb4+
top_repair_3,bearberry_fec,eco,,,,,317,,2026-12-21,f83ceb4+
partition_signoff_7,fec_partition,signoff,-11.2,,3.2,,685,8388,2026-12-21,f83ceb4+
top_final_4,bearberry_fec,final,192.7,0,-61.4,,317,,2026-12-21,f83ceb4+
partition_signoff_8,fec_partition,signoff,-11.2,,3.2,,685,8388,2026-12-22,f83ceb4+
top_signoff_6,bearberry_fec,signoff,15.6,,-12.3,,225,5182,2026-12-22,61fad1b+
top_final_5,bearberry_fec,final,25.3,0,-0.1,,,,2026-12-22,ba789a9+
partition_repair_4,fec_partition,eco,,,,,1045,,2026-12-22,ba789a9+
partition_signoff_9,fec_partition,signoff,-11.2,,3.2,,681,8388,2026-12-22,ba789a9+
top_signoff_7,bearberry_fec,signoff,15.6,,-12.3,,225,5182,2026-12-22,ba789a9+
partition_reroute_1,fec_partition,reroute,,,,,0,,2026-12-22,c57b507
top_reroute_1,bearberry_fec,reroute,,,,54,53,,2026-12-22,c57b507
top_eco_3,bearberry_fec,eco,13.7,0,6.1,,41,,2026-12-22,c57b507
top_repair_4,bearberry_fec,eco,,,,,197,,2026-12-22,c57b507
top_routing_try_1,bearberry_fec,signoff_routing,,,,,428,,2026-12-22,c57b507
top_repair_5,bearberry_fec,eco,,,,,272,,2026-12-22,c57b507
top_final_6,bearberry_fec,final,19.1,0,-9.2,,272,,2026-12-22,c57b507
top_routing_try_2,bearberry_fec,signoff_routing,,,,,206,,2026-12-22,c57b507
partition_eco_9,fec_partition,eco,20.3,0,6.0,,34,,2026-12-22,c57b507
partition_repair_5,fec_partition,eco,,,,,727,,2026-12-22,c57b507
partition_repair_6,fec_partition,eco,,,,,760,,2026-12-22,c57b507
partition_final_6,fec_partition,final,-5.1,-16.1,4.9,,760,,2026-12-22,c57b507
partition_signoff_10,fec_partition,signoff,-5.1,,5.7,,400,8392,2026-12-22,c57b507
top_signoff_8,bearberry_fec,signoff,5.4,,-12.9,,206,5237,2026-12-22,c57b507
own_checks_6,both,own_checks,-0.9,,-9.2,,,,2026-12-22,c57b507
partition_signoff_11,fec_partition,signoff,-5.1,,5.7,,400,8392,2026-12-22,ad2f063
top_signoff_9,bearberry_fec,signoff,5.4,,-12.9,,206,5237,2026-12-22,ad2f063
partition_eco_10,fec_partition,eco,20.3,0,6.0,,,,2026-12-22,61a1049
partition_reroute_2,fec_partition,reroute,,,,,0,,2026-12-22,61a1049
partition_eco_11,fec_partition,eco,9.8,0,3.8,,0,,2026-12-22,61a1049
top_regrid_1,bearberry_fec,regrid,,,,,,,2026-12-22,61a1049
top_reroute_2,bearberry_fec,reroute,,,,54,0,,2026-12-22,61a1049
top_eco_4,bearberry_fec,eco,14.7,0,6.0,,,,2026-12-22,61a1049
top_reroute_3,bearberry_fec,reroute,,,,,0,,2026-12-22,61a1049
partition_signoff_12,fec_partition,signoff,9.8,,0.5,,0,8392,2026-12-22,61a1049
top_final_7,bearberry_fec,final,5.0,0,3.3,,0,,2026-12-22,61a1049
partition_groute_3,fec_partition,groute,-39.4,-622.5,-11.0,,,,2026-12-22,bc68de6
partition_droute_3,fec_partition,droute,,,,,0,,2026-12-22,bc68de6
partition_eco_12,fec_partition,eco,9.4,0,0.7,,0,,2026-12-22,bc68de6
partition_final_7,fec_partition,final,34.4,0,0.7,,,,2026-12-22,bc68de6
partition_signoff_13,fec_partition,signoff,34.4,,0.4,,0,8408,2026-12-22,bc68de6
partition_signoff_14,fec_partition,signoff,34.4,,0.4,,0,8408,2026-12-22,bc68de6
top_cts_3,bearberry_fec,cts,,,,,,,2026-12-22,bc68de6
top_repair_4,bearberry_fec,repair,16.3,0.0,7.0,,,,2026-12-22,bc68de6
top_groute_6,bearberry_fec,groute,-393.4,-37007.6,-51.5,59,,,2026-12-22,bc68de6
top_groute_7,bearberry_fec,groute,-525.8,-118613.9,-57.5,91,,,2026-12-22,0a58cca
partition_cts_4,fec_partition,cts,25.7,0.0,3.6,,,,2026-12-22,2f14e73
partition_groute_4,fec_partition,groute,,,,,,,2026-12-22,2f14e73
partition_groute_5,fec_partition,groute,,,,,,,2026-12-22,2f14e73
partition_groute_6,fec_partition,groute,-67.3,-1153.5,-40.4,0,,,2026-12-22,1cfae2f
partition_droute_4,fec_partition,droute,,,,,0,,2026-12-23,1cfae2f
partition_eco_13,fec_partition,eco,23.5,0,-29.8,,0,,2026-12-23,1cfae2f
partition_signoff_15,fec_partition,signoff,23.5,,-30.6,,0,8421,2026-12-23,1cfae2f
top_cts_4,bearberry_fec,cts,,,,,,,2026-12-22,2f14e73
top_repair_6,bearberry_fec,repair,11.9,0.0,5.8,,,,2026-12-22,2f14e73
top_groute_9,bearberry_fec,groute,-227.0,-15056.0,-76.6,221,,,2026-12-22,2f14e73
top_cts_5,bearberry_fec,cts,,,,,,,2026-12-22,1cfae2f
top_repair_7,bearberry_fec,repair,13.2,0.0,5.4,,,,2026-12-22,1cfae2f
top_groute_10,bearberry_fec,groute,-108.9,-1270.2,-14.7,12,,,2026-12-22,1cfae2f
top_droute_3,bearberry_fec,droute,,,,,5,,2026-12-22,1cfae2f
top_eco_5,bearberry_fec,eco,-34.1,-34.1,-21.1,,,,2026-12-23,1cfae2f
top_final_8,bearberry_fec,final,2.4,0,-21.1,,,,2026-12-23,1cfae2f
own_checks_7,both,own_checks,-71.9,-109.7,-35.8,,,,2026-12-23,1cfae2f
top_signoff_10,bearberry_fec,signoff,2.4,,-21.1,,5,5346,2026-12-23,1cfae2f
partition_signoff_16,fec_partition,signoff,23.5,,-30.6,,0,8421,2026-12-23,1cfae2f
top_signoff_11,bearberry_fec,signoff,2.4,,-21.1,,5,5346,2026-12-23,1cfae2f
partition_groute_7,fec_partition,groute,18.8,0.0,6.0,0,,,2026-12-23,c8a6cdd
top_cts_6,bearberry_fec,cts,,,,,,,2026-12-23,a149ab6+
top_repair_8,bearberry_fec,repair,11.5,0.0,5.8,,,,2026-12-23,a149ab6+
top_groute_11,bearberry_fec,groute,-103.4,-3425.9,-14.2,0,,,2026-12-23,a149ab6+
top_droute_4,bearberry_fec,droute,,,,,9,,2026-12-23,a149ab6+
top_groute_12,bearberry_fec,groute,-63.1,-1337.4,-14.7,0,,,2026-12-23,a149ab6+
top_groute_13,bearberry_fec,groute,-63.1,-1337.6,-14.7,0,,,2026-12-23,05673e3
top_droute_5,bearberry_fec,droute,,,,,9,,2026-12-23,05673e3
top_eco_6,bearberry_fec,eco,9.2,0.0,-0.8,,,,2026-12-23,05673e3
top_final_9,bearberry_fec,final,3.9,0,-0.8,,,,2026-12-23,05673e3
top_signoff_12,bearberry_fec,signoff,4.0,,-0.8,,9,5482,2026-12-23,05673e3
top_signoff_13,bearberry_fec,signoff,4.0,,-0.8,,9,5482,2026-12-23,05673e3
own_checks_8,both,own_checks,-44.6,-44.6,-28.1,,,,2026-12-23,05673e3
signoff_make_1,both,make_signoff,,,,,,,2026-12-23,a149ab6
partition_signoff_17,fec_partition,signoff,23.5,,-30.6,,0,8421,2026-12-23,a149ab6
top_signoff_14,bearberry_fec,signoff,2.4,,-21.1,,5,5346,2026-12-23,a149ab6
own_checks_9,both,own_checks,-71.9,-109.7,-35.8,,,,2026-12-23,a149ab6
top_cts_7,bearberry_fec,cts,,,,,,,2026-12-23,91c58c2
top_repair_9,bearberry_fec,repair,15.7,0.0,5.6,,,,2026-12-23,91c58c2
top_groute_14,bearberry_fec,groute,-45.7,-195.1,-19.4,0,,,2026-12-23,91c58c2
top_droute_6,bearberry_fec,droute,,,,,0,,2026-12-23,91c58c2
top_eco_7,bearberry_fec,eco,6.7,0.0,-18.5,,,,2026-12-23,91c58c2
top_final_10,bearberry_fec,final,-2.1,-2.1,-16.5,,,,2026-12-23,91c58c2
flat_abstract_1,bearberry_fec,abstract,,,,,,,2026-12-23,05673e3
bench_mutants_1,bearberry_fec,mutants,,,,,,,2026-12-23,f50e535+
partition_groute_8,fec_partition,groute,18.8,,6.0,0,,,2026-12-23,76121b3
partition_droute_5,fec_partition,droute,,,,,0,,2026-12-23,76121b3
partition_eco_route_1,fec_partition,eco_route,14.6,,1.05,,,,2026-12-23,ebcae68
partition_eco_14,fec_partition,eco,14.6,0,1.05,,,,2026-12-23,ebcae68
partition_signoff_18,fec_partition,signoff,24.6,,3.9,,0,8431,2026-12-23,ebcae68
partition_signoff_19,fec_partition,signoff,24.6,,3.9,,0,8431,2026-12-23,ebcae68
top_eco_route_1,bearberry_fec,eco_route,-47.6,,4.5,,0,,2026-12-23,ebcae68
top_cts_8,bearberry_fec,cts,,,,,,,2026-12-23,ebcae68
top_repair_10,bearberry_fec,cts_repair,14.7,0.0,5.4,,,,2026-12-23,ebcae68
top_groute_15,bearberry_fec,groute,-167.0,,-27.7,0,,,2026-12-23,ebcae68
top_droute_7,bearberry_fec,droute,,,,,0,,2026-12-23,ebcae68
top_eco_route_2,bearberry_fec,eco_route,-205.9,,-42.5,,,,2026-12-23,ebcae68
top_eco_16,bearberry_fec,eco,-98.8,-188.2,-19.8,,,,2026-12-23,ebcae68
top_final_11,bearberry_fec,final,2.0,0.0,-19.2,,,,2026-12-23,ebcae68
top_cts_9,bearberry_fec,cts,,,,,,,2026-12-23,ebcae68+
top_repair_11,bearberry_fec,cts_repair,-192.1,-375.6,5.4,,,,2026-12-23,ebcae68+
own_checks_10,bearberry_fec,own_checks,,,,,,,2026-12-23,ebcae68
top_signoff_15,bearberry_fec,signoff,2.6,,-19.2,,2418,5490,2026-12-23,ebcae68
top_signoff_16,bearberry_fec,signoff,2.6,,-19.2,,2418,5490,2026-12-23,ebcae68
partition_cts_trial_1,fec_partition,cts_repair,32.9,0,3.5,,,10606,2026-12-23,9d4d1ca+
partition_groute_9,fec_partition,groute,20.4,,6.0,,,,2026-12-23,f14b698
partition_droute_6,fec_partition,droute,,,,,0,,2026-12-23,f14b698
partition_eco_15,fec_partition,eco,,,,,,,2026-12-23,111507c
partition_signoff_20,fec_partition,signoff,17.8,,3.3,,0,8426.6,2026-12-23,111507c
partition_signoff_21,fec_partition,signoff,17.8,,3.3,,0,8426.6,2026-12-23,3e88f1b
partition_eco_route_2,fec_partition,eco_route,,,,,,,2026-12-23,3e88f1b
partition_signoff_22,fec_partition,signoff,17.8,,3.3,,0,8426.6,2026-12-24,f2b3170
top_cts_10,bearberry_fec,cts,,,,,,,2026-12-23,8e31013
top_repair_12,bearberry_fec,cts_repair,-17.6,-17.6,5.8,,,,2026-12-23,8e31013
top_groute_16,bearberry_fec,groute,-99.2,-1461.8,-23.3,0,,,2026-12-23,8e31013
top_droute_8,bearberry_fec,droute,,,,,0,,2026-12-23,8e31013
top_eco_17,bearberry_fec,eco,2.7,0.0,-18.2,,,,2026-12-23,8e31013
top_final_12,bearberry_fec,final,2.7,0.0,-24.3,,,,2026-12-23,8e31013
top_signoff_17,bearberry_fec,signoff,,,-18.2,,,,2026-12-23,3e88f1b
own_checks_11,bearberry_fec,own_checks,21.1,,-18.2,,,,2026-12-23,3e88f1b
top_eco_route_3,bearberry_fec,eco_route,-135.3,-1382.3,6.4,,0,,2026-12-24,3e88f1b
top_eco_18,bearberry_fec,eco,18.3,0.0,2.2,,,,2026-12-24,f2b3170
top_final_13,bearberry_fec,final,18.3,0.0,2.2,,,,2026-12-24,f2b3170
own_checks_12,bearberry_fec,own_checks,20.8,,-1.2,,,,2026-12-24,f2b3170
top_signoff_18,bearberry_fec,signoff,,,,,,,2026-12-24,f2b3170
top_signoff_19,bearberry_fec,signoff,19.3,,2.4,,0,5496.3,2026-12-24,285e980
partition_eco_route_3,fec_partition,eco_route,,,,,,,2026-12-24,2da32c4+
partition_eco_route_4,fec_partition,eco_route,,,,,,,2026-12-24,2da32c4+
partition_eco_route_5,fec_partition,eco_route,,,,,,,2026-12-24,d51f2a9
clock_trace_1,bearberry_fec,route,,,,,,,2026-12-24,2da32c4
clock_trace_2,bearberry_fec,cts_repair,,,,,,,2026-12-24,2da32c4
clock_trace_3,bearberry_fec,route,,,,,,,2026-12-24,2da32c4
clock_trace_4,bearberry_fec,route,,,,,,,2026-12-24,2da32c4
clock_trial_1,bearberry_fec,cts,,,,,,,2026-12-24,d24545d+
clock_trial_2,bearberry_fec,groute,-68.4,-232.0,-13.8,,,,2026-12-24,d24545d+
clock_trial_3,bearberry_fec,groute,-49.9,-124.7,-9.2,,,,2026-12-24,d24545d+
slew_trace_1,fec_partition,groute,,,,,,,2026-12-24,2da32c4
partition_groute_10,fec_partition,groute,20.4,,6.0,,,11586,2026-12-24,d67a81b+
top_cts_11,bearberry_fec,cts,3.0,0.0,7.9,,,,2026-12-24,3885912
top_groute_17,bearberry_fec,groute,-68.4,-232.0,-13.8,,,,2026-12-24,3885912
top_droute_9,bearberry_fec,droute,,,,,0,,2026-12-24,3885912
top_eco_route_4,bearberry_fec,eco_route,,,,,6337,,2026-12-24,3885912
partition_cts_trial_2,fec_partition,cts_repair,26.2,0,3.6,,,10820,2026-12-24,c29fe2a+
partition_cts_trial_3,fec_partition,cts_repair,24.8,0,3.3,,,,2026-12-24,c29fe2a+
partition_cts_trial_4,fec_partition,cts_repair,18.2,0,4.1,,,,2026-12-24,c29fe2a+
partition_cts_trial_5,fec_partition,cts_repair,18.2,0,1.4,,,,2026-12-24,c29fe2a+
partition_cts_trial_6,fec_partition,cts_repair,18.2,0,1.4,,,,2026-12-24,c29fe2a+
partition_cts_trial_5_groute,fec_partition,groute,19.4,,5.9,,,,2026-12-24,c29fe2a+
partition_cts_trial_7,fec_partition,groute,17.2,,-4.2,,,,2026-12-24,c29fe2a+
partition_signoff_23,fec_partition,signoff,23.9,,3.7,,0,8429.3,2026-12-24,c29fe2a
partition_signoff_24,fec_partition,signoff,23.9,,3.7,,0,8429.3,2026-12-24,c29fe2a
partition_groute_11,fec_partition,groute,20.4,,6.0,0,,,2026-12-24,c29fe2a
partition_droute_7,fec_partition,droute,,,,,0,,2026-12-24,c29fe2a
partition_eco_16,fec_partition,eco,13.3,,2.6,,,,2026-12-24,c29fe2a
top_cts_12,bearberry_fec,cts,,,,,,,2026-12-24,459ffb3
top_repair_10,bearberry_fec,cts_repair,10.1,0.0,5.7,,,,2026-12-24,459ffb3
top_groute_18,bearberry_fec,groute,-50.6,-270.7,-19.8,0,,,2026-12-24,459ffb3
top_droute_10,bearberry_fec,droute,,,,,0,,2026-12-24,459ffb3
top_eco_route_5,bearberry_fec,eco_route,-65.7,-620.7,6.2,,0,,2026-12-24,459ffb3
top_signoff_20,bearberry_fec,signoff,-15.1,,-3.8,,0,,2026-12-24,459ffb3
bench_mutants_2,bearberry_fec,mutants,,,,,,,2026-12-26,d3f4651+
